# What an SDC sets on each port: tclsh sdc_ports.tcl SDC PORTS, where PORTS
# holds one "name direction" line a port bit. Prints "port key value" lines.

lassign $argv sdc_file port_file
if {$sdc_file eq "" || $port_file eq ""} {
  puts stderr "usage: tclsh sdc_ports.tcl SDC PORTS"
  exit 2
}

set ports {}
set in [open $port_file]
foreach line [split [read $in] "\n"] {
  if {[llength $line] == 2} {
    dict set ports {*}$line
  }
}
close $in

# recorder
# The SDC runs in a child interpreter in which every command it doesn't define
# is recorded, every object query is kept as a token, and the mean-arrival
# helper gives the bare clock.
set reader [interp create]
$reader eval {
  set ::commands {}
  proc unknown {args} {
    lappend ::commands $args
    return ""
  }
  foreach query {get_ports get_pins get_cells get_nets get_lib_cells get_clocks all_inputs all_outputs all_clocks} {
    proc $query {args} "list @$query {*}\$args"
  }
  proc at_mean_arrival {clock} {
    list -clock $clock
  }
  rename source tcl_source
  proc source {file} {
    if {![string match /opt/signoff/* $file]} {
      lappend ::commands [list source $file]
    }
  }
}
if {[catch {$reader eval [list tcl_source $sdc_file]} message]} {
  puts stderr "can't run $sdc_file: $message"
  exit 2
}
set commands [$reader eval {set ::commands}]
interp delete $reader

# port bits of a token; tokens of other objects give none
proc token_ports {token} {
  if {![string match @* [lindex $token 0]]} {
    set found {}
    foreach part $token {
      lappend found {*}[token_ports $part]
    }
    return $found
  }
  set query [lindex $token 0]
  set words [lrange $token 1 end]
  set direction ""
  set patterns {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-filter"} {
      incr index
      if {![regexp {^direction\s*==\s*(\w+)$} [string trim [lindex $words $index]] -> direction]} {
        error "filter [lindex $words $index]"
      }
    } elseif {$word eq "-quiet"} {
    } else {
      lappend patterns {*}$word
    }
  }
  switch $query {
    @all_inputs { set direction input; set patterns * }
    @all_outputs { set direction output; set patterns * }
    @get_ports {}
    default { return {} }
  }
  set found {}
  dict for {port port_direction} $::ports {
    if {$direction ne "" && $port_direction ne $direction} continue
    foreach pattern $patterns {
      if {[string match $pattern $port] || [string match $pattern [regsub {\[\d+\]$} $port ""]]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}

# options and objects of a recorded command
proc parse {arguments} {
  set options {}
  set values {}
  set objects {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-clock -name -period -lib_cell -pin -source -master_clock -divide_by -multiply_by -reference_pin -waveform}} {
      incr index
      dict set options $word [lindex $arguments $index]
    } elseif {$word in {-from -to -through}} {
      incr index
      dict set options $word [token_ports [lindex $arguments $index]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict set options $word 1
    } elseif {[string match @* [lindex $word 0]] || [string match @* [lindex $word 0 0]]} {
      lappend objects {*}[token_ports $word]
    } else {
      lappend values $word
    }
  }
  list $options $values $objects
}

proc note {port key value} {
  dict set ::found $port $key $value
}

set found {}
foreach command $commands {
  lassign [parse [lrange $command 1 end]] options values objects
  set value [lindex $values 0]
  set sides {}
  foreach side {max min} {
    if {[dict exists $options -$side]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  switch [lindex $command 0] {
    create_clock {
      foreach port $objects {
        note $port clock [dict get $options -name]
        note $port period [dict get $options -period]
      }
    }
    create_generated_clock {
      foreach port $objects {
        note $port clock [dict get $options -name]
        note $port generated 1
      }
    }
    set_input_delay - set_output_delay {
      set kind [expr {[lindex $command 0] eq "set_input_delay" ? "input" : "output"}]
      foreach port $objects {
        foreach side $sides {
          note $port ${kind}_$side $value
        }
        note $port ${kind}_clock [dict get $options -clock]
      }
    }
    set_load {
      foreach port $objects {
        note $port load $value
      }
    }
    set_driving_cell {
      foreach port $objects {
        note $port driver [dict get $options -lib_cell]
      }
    }
    set_input_transition {
      foreach port $objects {
        note $port driver "transition $value"
      }
    }
    set_case_analysis {
      foreach port $objects {
        note $port case $value
      }
    }
    set_false_path - set_multicycle_path {
      set checks [expr {[dict exists $options -setup] ? "setup" : [dict exists $options -hold] ? "hold" : "setup hold"}]
      set name [expr {[lindex $command 0] eq "set_false_path" ? "false" : "multicycle"}]
      set text [expr {$name eq "false" ? "false" : "multicycle $value"}]
      foreach end {-from -to -through} {
        if {[dict exists $options $end]} {
          foreach port [dict get $options $end] {
            foreach check $checks {
              note $port ${name}_$check $text
            }
          }
        }
      }
    }
  }
}

dict for {port keys} $found {
  dict for {key value} $keys {
    puts [list $port $key $value]
  }
}
