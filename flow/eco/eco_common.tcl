# Shared part of the metal-only ECO stages (slice_eco.tcl, top_eco.tcl)
#
# The edit script (scripts/eco_patch.py) calls eco_new_net and eco_connect; these record every net whose pins
# change, so that only those are routed again. eco_snapshot and eco_compare hold the stage to a metal-only change:
# every cell, fill included, keeps its master, place and orientation, no cell comes or goes, and every net that the
# edits left alone keeps its pins.

set eco_touched [dict create]

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
  dict set ::eco_touched $name 1
}

proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  # spares are dont_touch so that no repair takes them; an edit lifts that for itself and puts it back
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set nets_held {}
  foreach item [list $old $net] {
    if {$item ne "NULL" && [$item isDoNotTouch]} {
      lappend nets_held $item
      $item setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::eco_touched $net_name 1
  foreach item $nets_held {
    $item setDoNotTouch 1
  }
  $inst setDoNotTouch $held
}

# every instance with master, place, orientation and status; every net with its pins
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port:[$bterm getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# differences between two snapshots that a metal-only ECO may not make; returns a list of faults
proc eco_compare {before after touched} {
  lassign $before cells_before nets_before
  lassign $after cells_after nets_after
  set faults {}
  dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend faults "cell $name removed"
    } elseif {[dict get $cells_after $name] ne $cell} {
      lappend faults "cell $name changed: $cell -> [dict get $cells_after $name]"
    }
  }
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend faults "cell $name added"
    }
  }
  dict for {name pins} $nets_before {
    if {[dict exists $touched $name]} continue
    if {![dict exists $nets_after $name]} {
      lappend faults "net $name removed"
    } elseif {[dict get $nets_after $name] ne $pins} {
      lappend faults "net $name changed its pins without an edit"
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] && ![dict exists $touched $name]} {
      lappend faults "net $name added without an edit"
    }
  }
  return $faults
}

# the wires of the touched nets are destroyed, so that the router lays them anew; nets with no pins left are
# removed
proc eco_clear_wires {} {
  set block [ord::get_db_block]
  set cleared 0
  foreach name [lsort [dict keys $::eco_touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# worst setup and hold slack at a list of pins, one scene each: {pin {setup hold}}
proc eco_pin_slacks {pins scenes} {
  set result {}
  foreach pin $pins {
    set figures {}
    foreach scene $scenes {
      foreach side {max min} {
        # one path a group (clock domains, max_delay exceptions): the worst of them
        set worst ""
        foreach path [find_timing_paths -path_delay $side -to [get_pins $pin] -scenes $scene -group_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        lappend figures $worst
      }
    }
    lappend result $pin $figures
  }
  return $result
}

# the end pins of the changed paths: the data pins of the given registers and the enables of their clock gates
proc eco_end_pins {registers} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no register $name"
    }
    lappend pins "$name/D"
    # clock gates on the way from the clock pin to the tree
    set net [[$inst findITerm CLK] getNet]
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} break
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pins "[$cell getName]/ENA"
        set net [[$cell findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set net [[$cell findITerm A] getNet]
      } else {
        break
      }
    }
  }
  return [lsort -unique $pins]
}

proc eco_write_slacks {channel title figures scenes} {
  puts $channel $title
  set header [format "  %-58s" pin]
  foreach scene $scenes {
    append header [format " %10s %10s" "$scene setup" "$scene hold"]
  }
  puts $channel $header
  foreach {pin values} $figures {
    set line [format "  %-58s" $pin]
    foreach value $values {
      if {$value eq ""} {
        append line [format " %10s" -]
      } else {
        append line [format " %10.1f" $value]
      }
    }
    puts $channel $line
  }
}

# the router's violations in its report
proc eco_violations {file} {
  if {![file exists $file]} {
    error "eco: the router's violation report $file is missing"
  }
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match violation* [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

# the worst of each column over a list of pins of a slack table ({pin {values}}): one line
proc eco_worst_line {channel title figures pins scenes} {
  set columns [expr {2 * [llength $scenes]}]
  set worst [lrepeat $columns ""]
  foreach {pin values} $figures {
    if {$pin ni $pins} continue
    for {set i 0} {$i < $columns} {incr i} {
      set value [lindex $values $i]
      if {$value ne "" && ([lindex $worst $i] eq "" || $value < [lindex $worst $i])} {
        lset worst $i $value
      }
    }
  }
  set line [format "  %-58s" $title]
  foreach value $worst {
    if {$value eq ""} {
      append line [format " %10s" -]
    } else {
      append line [format " %10.1f" $value]
    }
  }
  puts $channel $line
}

# the summary of the changed paths: the worst before and after over the same end pins, and over the spare
# registers' D pins after
proc eco_write_summary {channel before after end_pins spare_pins scenes} {
  set header [format "  %-58s" "worst of (ps)"]
  foreach scene $scenes {
    append header [format " %10s %10s" "$scene setup" "$scene hold"]
  }
  puts $channel "changed paths, worst"
  puts $channel $header
  eco_worst_line $channel "[llength $end_pins] changed ends, before" $before $end_pins $scenes
  eco_worst_line $channel "[llength $end_pins] changed ends, after" $after $end_pins $scenes
  if {[llength $spare_pins] > 0} {
    eco_worst_line $channel "[llength $spare_pins] spare registers' D, after" $after $spare_pins $scenes
  }
}
