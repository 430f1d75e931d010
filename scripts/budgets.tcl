# Partition budgets held against the flat timing of every slice copy, one mode and corner a session
#
# The session set-up (views, netlists with plain slice names, both levels'
# parasitics, the top's constraints and the slice's own exceptions on each
# copy) is that of scripts/clock_flat.tcl, copied so that each script can
# change on its own.

set project_dir [file normalize [file dirname [info script]]/..]
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source $project_dir/flow/common/platform.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Sign-off loads one corner a session and reads each mode's SDC, and so does
# this script.
set mode [setting MODE func]
set corner [setting CORNER ss]
set library [dict get {ss slow ff fast} $corner]
set top_dir [file normalize [setting TOP_DIR $project_dir/build/top]]
set slice_dir [file normalize [setting SLICE_DIR $project_dir/build/slice]]
set top_sdc [file normalize [setting TOP_SDC $project_dir/constraints/evora_apg.$mode.sdc]]
set slice_sdc [file normalize [setting SLICE_SDC $project_dir/constraints/apg_slice.$mode.sdc]]
set work_dir [file normalize [setting WORK_DIR $project_dir/build/checks/budgets/${mode}_$corner]]
set budget_file [file normalize [setting BUDGETS $project_dir/constraints/apg_slice.budgets.csv]]
set result_file [file normalize [setting RESULT_FILE $work_dir/results.txt]]
set_thread_count [setting THREADS 4]
set failures 0
puts "budgets: mode $mode, corner $corner, budgets [file tail $budget_file]"

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS $message"
}

proc finish {} {
  check_inputs
  set name "budgets [setting LEVEL flat] $::mode $::corner"
  if {$::failures} {
    puts "$name: $::failures check(s) failed"
    exit 1
  }
  puts "$name: all checks passed"
  exit 0
}

proc ps {value} {
  format %.1f $value
}

# inputs
# The builds can be rewritten while this runs, so each input's size and date
# are taken now and again at the end.
set inputs [list $top_dir/final.v $top_dir/final.spef $slice_dir/final.v $slice_dir/final.spef $top_sdc $slice_sdc \
  $budget_file]

proc check_inputs {} {
  dict for {file stamp} $::stamps {
    if {![file exists $file] || [list [file size $file] [file mtime $file]] ne $stamp} {
      puts "FAIL $file changed during the run: run again"
      incr ::failures
    }
  }
}

set stamps {}
foreach file $inputs {
  if {![file readable $file]} {
    fail "can't read $file"
    finish
  }
  dict set stamps $file [list [file size $file] [file mtime $file]]
}

# The slice's constraints as they stand are read, as sign-off reads them; a
# note says when they differ from those that built the slice.
if {$mode eq "func" && [file readable $slice_dir/7_route.inputs]} {
  set in [open $slice_dir/7_route.inputs]
  set recorded [read $in]
  close $in
  if {[string first [lindex [exec sha256sum $slice_sdc] 0] $recorded] < 0} {
    puts "NOTE [file tail $slice_sdc] differs from the one that built $slice_dir"
  }
}

# The top is laid out around the slice's views; a note says when those were
# not the views of the slice read here.
if {[file readable $top_dir/7_route.inputs] && [file readable $slice_dir/apg_slice.lef]} {
  set in [open $top_dir/7_route.inputs]
  set recorded [read $in]
  close $in
  if {[string first [lindex [exec sha256sum $slice_dir/apg_slice.lef] 0] $recorded] < 0} {
    puts "NOTE $top_dir was laid out around slice views other than those of $slice_dir"
  }
}

# views
read_lef -tech $tech_lef
set lefs [concat $cell_lefs $macro_lefs [list $project_dir/views/apg_pll.lef]]
set libs [concat [cell_libs $library] $macro_libs [list $project_dir/views/apg_pll_$corner.lib]]
foreach lef $lefs {
  read_lef -library $lef
}
foreach lib $libs {
  read_liberty $lib
}

# input slews that the budgets' driving cells give
# LEVEL slice times the slice alone by its own constraints, whose driving
# cells are the table's, and keeps the slew at each input's first cells. The
# flat session then holds every copy to those slews.
set slew_file $work_dir/slice_slews.txt
if {[setting LEVEL flat] eq "slice"} {
  read_verilog $slice_dir/final.v
  link_design apg_slice
  read_spef $slice_dir/final.spef
  set ::clock_tree_built 1
  read_sdc $slice_sdc
  set_propagated_clock [all_clocks]
  file mkdir $work_dir
  # The driving cell's own input edge is swept, so that the flat session can
  # hold the top to the cell fed by the same edge as the top's last cell.
  set port_file $work_dir/slice_ports.txt
  set out [open $port_file w]
  foreach port [get_ports -filter "direction == input" *] {
    puts $out [list [get_full_name $port] input]
  }
  close $out
  set port_drivers {}
  foreach line [split [exec tclsh $project_dir/scripts/sdc_ports.tcl $slice_sdc $port_file] "\n"] {
    if {[llength $line] == 3 && [lindex $line 1] eq "driver"} {
      dict set port_drivers [lindex $line 0] [lindex $line 2]
    }
  }
  set edges {0 25 50 75 100 125 150}
  set sweep [dict create]
  foreach edge $edges {
    dict for {name driver} $port_drivers {
      if {[llength $driver] != 1} continue
      set_driving_cell -lib_cell $driver -pin Y -input_transition_rise $edge -input_transition_fall $edge [get_ports $name]
    }
    foreach port [get_ports -filter "direction == input" *] {
      set worst ""
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
          set worst $slew
        }
      }
      if {$worst ne ""} {
        dict lappend sweep [get_full_name $port] $edge $worst
      }
    }
  }
  set out [open $slew_file w]
  dict for {name pairs} $sweep {
    puts $out [list $name $pairs]
  }
  close $out
  puts "slice alone: slews at the first cells of [dict size $sweep] inputs, for driver input edges of $edges ps, in $slew_file"
  finish
}

# netlists
# read_spef -path can't find an instance whose name is escaped in a
# hierarchical link, so the slices get plain names in run-time copies of the
# top netlist and parasitics.
file mkdir $work_dir
foreach {source copy pattern} [list \
    $top_dir/final.v $work_dir/top.v {\\gen_slice\[(\d+)\]\.u_slice(?=\s)} \
    $top_dir/final.spef $work_dir/top.spef {gen_slice\\\[(\d+)\\\]\\\.u_slice(?![\w.\\])}] {
  set in [open $source]
  set text [read $in]
  close $in
  set count [regsub -all $pattern $text {gen_slice_\1_u_slice} text]
  puts "[file tail $source]: $count slice name(s) made plain in $copy"
  if {$count == 0} {
    fail "no slice instance name found in $source"
  }
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
}
read_verilog $work_dir/top.v
read_verilog $slice_dir/final.v
link_design -hier evora_apg

# unannotated driver count, from the tool's own report
proc unannotated {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found\s+(\d+)\s+unannotated} $text -> count]} {
    fail "can't read report_parasitic_annotation: [string range $text 0 200]"
    finish
  }
  return $count
}

# slice copies
set slices {}
foreach cell [get_cells *] {
  if {[string match apg_slice* [get_property $cell ref_name]]} {
    lappend slices [get_full_name $cell]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  fail "found [llength $slices] slice instances, not 8: $slices"
}

# parasitics: the top, then each slice copy under its instance path
# They come before the constraints, whose port budgets count from the
# registers' mean clock arrival.
read_spef $work_dir/top.spef
set before [unannotated]
puts "top parasitics read: $before unannotated drivers left"
foreach slice $slices {
  read_spef -path $slice $slice_dir/final.spef
  set after [unannotated]
  puts "slice parasitics $slice: [expr {$before - $after}] drivers annotated, $after left"
  if {$after >= $before} {
    fail "parasitics of $slice did not annotate"
  }
  set before $after
}

# constraints of the mode, port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# SDC reader
# A child interpreter runs an SDC file with every timing command recorded
# instead of executed, and every object query kept as a token, so that the
# slice's constraints can be read and placed on each copy.
proc record_sdc {file} {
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
  $reader eval [list tcl_source $file]
  set commands [$reader eval {set ::commands}]
  interp delete $reader
  return $commands
}

# options, value and objects of a recorded command
proc split_command {arguments} {
  set options {}
  set value ""
  set objects {}
  set ends {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through -name -period -waveform -filter -lib_cell -pin -source -master_clock -divide_by -multiply_by}} {
      incr index
      lappend ends $word [lindex $arguments $index]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend options $word
    } elseif {[string match @* [lindex $word 0]] || [string match @* [lindex $word 0 0]]} {
      lappend objects $word
    } else {
      set value $word
    }
  }
  list $options $value $objects $ends
}

# The slice's constraints on one copy
# A slice port becomes that copy's pin, its clock the top's clock found at the
# pin, and its internal objects keep their names under the copy. Port budgets
# are left out, since the real paths replace them. An exception that starts at
# a slice input applies to paths that end inside the copy, and one that ends
# at a slice output to paths that start inside it: the slice's own sign-off
# covers exactly those, and the top's covers paths that only pass through.
proc slice_objects {slice token} {
  if {![string match @* [lindex $token 0]]} {
    set objects {}
    foreach part $token {
      lappend objects {*}[slice_objects $slice $part]
    }
    return $objects
  }
  set query [string range [lindex $token 0] 1 end]
  set filter {}
  set patterns {}
  set words [lrange $token 1 end]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-filter"} {
      incr index
      set filter [list -filter [lindex $words $index]]
    } elseif {$word eq "-quiet"} {
    } elseif {[string match -* $word]} {
      error "option $word of $query"
    } else {
      lappend patterns {*}$word
    }
  }
  set named [lmap pattern $patterns { string cat $slice/ $pattern }]
  switch $query {
    get_ports { return [get_pins {*}$filter $named] }
    get_pins { return [get_pins {*}$filter $named] }
    get_cells { return [get_cells {*}$filter $named] }
    get_nets { return [get_nets {*}$filter $named] }
    all_inputs { return [get_pins -filter "direction == input" $slice/*] }
    all_outputs { return [get_pins -filter "direction == output" $slice/*] }
    get_clocks {
      return [get_clocks [lmap pattern $patterns { dict get $::slice_clocks $slice $pattern }]]
    }
    all_clocks {
      return [get_clocks [dict values [dict get $::slice_clocks $slice]]]
    }
    get_lib_cells {
      set cells {}
      foreach lib_cell [get_lib_cells $patterns] {
        lappend cells {*}[get_cells -quiet -filter "ref_name == [get_name $lib_cell]" $slice/*]
      }
      return $cells
    }
  }
  error "query $query"
}

proc is_port_token {token} {
  expr {[lindex $token 0] in {@get_ports @all_inputs @all_outputs}}
}

proc carry_exception {slice command options value ends} {
  set from {}
  set to {}
  set through {}
  set first {}
  set last {}
  foreach {key token} $ends {
    switch -- $key {
      -from {
        if {[lindex $token 0] in {@get_clocks @all_clocks}} {
          error "an exception from a clock"
        }
        if {[is_port_token $token]} {
          set first [list -through [slice_objects $slice $token]]
        } else {
          set from [list -from [slice_objects $slice $token]]
        }
      }
      -to {
        if {[lindex $token 0] in {@get_clocks @all_clocks}} {
          error "an exception to a clock"
        }
        if {[is_port_token $token]} {
          set last [list -through [slice_objects $slice $token]]
        } else {
          set to [list -to [slice_objects $slice $token]]
        }
      }
      -through {
        lappend through -through [slice_objects $slice $token]
      }
      default {
        error "option $key"
      }
    }
  }
  if {$first ne "" && $last ne ""} {
    error "an exception from an input to an output"
  }
  if {$first ne "" && $to eq ""} {
    set to [list -to [get_cells $slice/*]]
  }
  if {$last ne "" && $from eq ""} {
    set from [list -from [get_cells $slice/*]]
  }
  $command {*}$options {*}[expr {$value eq "" ? "" : [list $value]}] {*}$from {*}$first {*}$through {*}$last {*}$to
}

# global uncertainty and derate of a recorded SDC, {key value}
proc sdc_margins {commands clock} {
  set margins {}
  foreach command $commands {
    lassign [split_command [lrange $command 1 end]] options value objects
    switch [lindex $command 0] {
      set_clock_uncertainty {
        set names [lmap token $objects { lrange $token 1 end }]
        if {[lindex $objects 0 0] eq "@all_clocks" || $clock in [concat {*}$names]} {
          dict set margins [list uncertainty {*}$options] $value
        }
      }
      set_timing_derate {
        if {![llength $objects]} {
          dict set margins [list derate {*}$options] $value
        }
      }
    }
  }
  return $margins
}

set slice_commands [record_sdc $slice_sdc]
set top_commands [record_sdc $top_sdc]
set slice_clocks {}
set replaced 0
set carried {}

# clocks: the top's clock at each copy's clock pin
# A generated clock on a slice output (the forwarded phy_clk) is, flat, the
# top's clock that reaches that pin from the copy's tree; it has no period
# of its own to compare.
foreach command $slice_commands {
  if {[lindex $command 0] ni {create_clock create_generated_clock}} continue
  lassign [split_command [lrange $command 1 end]] options value objects ends
  set name [dict get $ends -name]
  set generated [expr {[lindex $command 0] eq "create_generated_clock"}]
  set period [expr {$generated ? "" : [dict get $ends -period]}]
  foreach slice $slices {
    set pins [slice_objects $slice [lindex $objects end]]
    set clocks [get_property [lindex $pins 0] clocks]
    if {[llength $pins] != 1 || [llength $clocks] != 1} {
      fail "slice clock $name: [llength $clocks] top clocks at [get_full_name [lindex $pins 0]]"
      continue
    }
    set top_clock [get_name [lindex $clocks 0]]
    set top_period [get_property [lindex $clocks 0] period]
    if {!$generated && abs($top_period - $period) > 0.001} {
      fail "slice clock $name has period $period, the top's $top_clock at [get_full_name $pins] [ps $top_period]"
    }
    dict set slice_clocks $slice $name $top_clock
  }
  if {[dict exists $slice_clocks [lindex $slices 0] $name]} {
    lappend carried "clock $name is the top's [dict get $slice_clocks [lindex $slices 0] $name]"
  }
}

foreach command $slice_commands {
  set name [lindex $command 0]
  lassign [split_command [lrange $command 1 end]] options value objects ends
  switch $name {
    create_clock - create_generated_clock - set_propagated_clock {
    }
    set_input_delay - set_output_delay - set_driving_cell - set_load - set_input_transition {
      incr replaced
    }
    set_clock_uncertainty - set_timing_derate {
      # A margin on a clock or on every cell must equal the top's, as one
      # session holds one value; a derate on named cells goes on the copies.
      if {$name eq "set_timing_derate" && [llength $objects]} {
        set count 0
        foreach slice $slices {
          set cells [slice_objects $slice [lindex $objects 0]]
          incr count [llength $cells]
          set_timing_derate {*}$options $value $cells
        }
        lappend carried "derate $options $value on $count cells"
        continue
      }
      set clock [expr {[llength $objects] ? [lindex $objects 0 1] : ""}]
      set top_clock [expr {$clock eq "" ? "" : [dict get $slice_clocks [lindex $slices 0] $clock]}]
      set key [list [dict get {set_clock_uncertainty uncertainty set_timing_derate derate} $name] {*}$options]
      set margins [sdc_margins $top_commands $top_clock]
      if {![dict exists $margins $key] || [dict get $margins $key] != $value} {
        fail "slice $key $value on '$clock' differs from the top's [expr {[dict exists $margins $key] ? [dict get $margins $key] : {(none)}}]"
      }
    }
    set_case_analysis {
      foreach slice $slices {
        foreach pin [slice_objects $slice [lindex $objects 0]] {
          with_output_to_variable text {report_constant $pin}
          set shown [lindex [split [string trim $text] "\n"] end]
          set held [lindex $shown end]
          if {$held eq $value} continue
          if {$held in {0 1}} {
            fail "[get_full_name $pin] is held at $held flat, the slice's constraints take $value"
          } else {
            set_case_analysis $value $pin
            lappend carried "case $value on [get_full_name $pin]"
          }
        }
      }
    }
    set_false_path - set_multicycle_path - set_max_delay - set_min_delay {
      set done 1
      foreach slice $slices {
        if {[catch {carry_exception $slice $name $options $value $ends} message]} {
          fail "slice constraint not carried flat ($message): $command"
          set done 0
          break
        }
      }
      if {$done} {
        lappend carried $command
      }
    }
    default {
      fail "slice constraint not carried flat: $command"
    }
  }
}
puts "slice constraints ([file tail $slice_sdc]) on each of [llength $slices] copies, $replaced port budget line(s) replaced by the real paths:"
foreach line $carried {
  puts "  $line"
}

# budgets of this mode, keyed by their line in the table
set budgets {}
set in [open $budget_file]
set number 0
foreach line [split [read $in] "\n"] {
  incr number
  if {$number == 1 || [string trim $line] eq ""} continue
  lassign [split $line ,] group row_mode direction ports max min load driver
  if {$row_mode ne $mode} continue
  dict set budgets $number [dict create group $group direction $direction ports $ports max $max min $min \
    load $load driver $driver]
}
close $in
if {![dict size $budgets]} {
  fail "no budgets for $mode mode in $budget_file"
  finish
}

# the first row of the mode that names a port, as a clock or with its direction
proc budget_row {port direction} {
  set base [regsub {\[\d+\]$} $port ""]
  dict for {number row} $::budgets {
    if {[dict get $row direction] ni [list clock $direction]} continue
    set pattern [dict get $row ports]
    if {[string match $pattern $port] || [string match $pattern $base]} {
      return $number
    }
  }
  return ""
}

proc budget {number key} {
  dict get $::budgets $number $key
}

# the slice's ports, and its own exceptions on them
set first [lindex $slices 0]
set ports {}
foreach pin [get_pins $first/*] {
  dict set ports [string range [get_full_name $pin] [string length $first/] end] [get_property $pin direction]
}
set port_file $work_dir/ports.txt
set out [open $port_file w]
dict for {port direction} $ports {
  puts $out [list $port $direction]
}
close $out
set port_settings {}
foreach line [split [exec tclsh $project_dir/scripts/sdc_ports.tcl $slice_sdc $port_file] "\n"] {
  if {[llength $line] == 3} {
    dict set port_settings {*}$line
  }
}
proc port_setting {port key} {
  expr {[dict exists $::port_settings $port $key] ? [dict get $::port_settings $port $key] : ""}
}

# clock, period and uncertainty of the slice in this mode
set slice_clock [lindex [dict keys [dict get $slice_clocks $first]] 0]
set top_clock [dict get $slice_clocks $first $slice_clock]
set period [get_property [get_clocks $top_clock] period]
set margins [sdc_margins $slice_commands $slice_clock]
foreach side {setup hold} {
  if {![dict exists $margins [list uncertainty -$side]]} {
    fail "no $side uncertainty on $slice_clock in $slice_sdc"
    finish
  }
  set uncertainty($side) [dict get $margins [list uncertainty -$side]]
}
puts "\nslice clock $slice_clock is the top's $top_clock here: period [ps $period] ps, uncertainty $uncertainty(setup)/$uncertainty(hold) ps"

# copies by orientation, from the top's placement
set orientation {}
set in [open $top_dir/final.def]
set def [read $in]
close $in
foreach {-> index placed} [regexp -all -inline {gen_slice\\\[(\d+)\\\]\.u_slice\s+apg_slice\s+\+\s+\w+\s+\([^)]*\)\s+(\w+)} $def] {
  dict set orientation gen_slice_${index}_u_slice [dict get {N R0 FS MX S R180 FN MY} $placed]
}
unset def
foreach slice $slices {
  if {![dict exists $orientation $slice]} {
    fail "no placement of $slice in $top_dir/final.def"
    dict set orientation $slice "?"
  }
}

# mean clock arrival
# As the budgets count it: each rising-edge register's arrival midway between
# early and late, over the registers alone (SRAMs and clock gates left out).
proc is_sink {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $::macro_masters} {
    return 0
  }
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      return 0
    }
  }
  return 1
}
set arrivals {}
foreach pin [all_registers -rise_clock $top_clock -edge_triggered -clock_pins] {
  if {![is_sink $pin]} continue
  set where [expr {[regexp {^(gen_slice_\d+_u_slice)/} [get_full_name $pin] -> slice] ? $slice : "spine"}]
  dict lappend arrivals $where [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
foreach where [concat spine $slices] {
  if {![dict exists $arrivals $where]} {
    fail "no $top_clock register in $where"
    finish
  }
  set values [dict get $arrivals $where]
  set mean($where) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
puts "mean $top_clock arrival at the registers, from its source, ps:"
puts [format "  %-22s %6s %8s %8s %8s" "" orient regs mean "- spine"]
puts [format "  %-22s %6s %8d %8.1f" spine "" [llength [dict get $arrivals spine]] $mean(spine)]
foreach slice $slices {
  puts [format "  %-22s %6s %8d %8.1f %8.1f" $slice [dict get $orientation $slice] [llength [dict get $arrivals $slice]] \
    $mean($slice) [expr {$mean($slice) - $mean(spine)}]]
}

# clock times at a pin from the tool's own report
# report_arrival gives early:late arrivals, report_required hold:setup
# required times, for each transition and launching clock. Only those of the
# slice's clock count; an unclocked bound (rst_n, LOCK) is not a budget.
proc clock_times {command pin} {
  with_output_to_variable text [list $command $pin]
  set firsts {}
  set seconds {}
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) [\^v]\)\s+(.*)$} [string trim $line] -> clock rest]} continue
    if {$clock ne $::top_clock} continue
    foreach {edge pair} $rest {
      lassign [split $pair :] first second
      if {[string is double -strict $first]} {
        lappend firsts $first
      }
      if {[string is double -strict $second]} {
        lappend seconds $second
      }
    }
  }
  list $firsts $seconds
}

# outside delay of every port of every copy
# An input's is its latest and earliest arrival at the slice's first cell
# behind the pin, and an output's follows from the setup and hold required
# times at the slice's last cell before the pin; both less the copy's mean
# clock arrival. The slice's own wire between that cell and its pin so counts
# as outside, which makes the figure a little pessimistic.
set worst {}
set notes {}
proc record {slice number check margin outside pin} {
  set key [list $slice $number $check]
  if {![dict exists $::worst $key] || $margin < [lindex [dict get $::worst $key] 0]} {
    dict set ::worst $key [list $margin $outside $pin]
  }
}
proc note_once {text} {
  if {$text ni $::notes} {
    lappend ::notes $text
  }
}

set alone_slews {}
if {![file readable $slew_file] || [file mtime $slew_file] < [tcl::mathfunc::max {*}[lmap stamp [dict values $stamps] { lindex $stamp 1 }]]} {
  fail "no slews of the slice alone newer than the inputs ($slew_file): run LEVEL=slice first"
  finish
}
set in [open $slew_file]
foreach line [split [read $in] "\n"] {
  if {[llength $line] == 2 && [llength [lindex $line 1]] >= 4} {
    dict set alone_slews {*}$line
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in $slew_file: $line"
  }
}

# the slew that the budget's driving cell gives a port's first cells from an
# input edge, by linear interpolation in the slice alone's sweep
proc alone_slew {port edge} {
  set pairs [dict get $::alone_slews $port]
  if {$edge > [lindex $pairs end-1]} {
    return ""
  }
  foreach {edge_1 slew_1} [lrange $pairs 0 end-2] {edge_2 slew_2} [lrange $pairs 2 end] {
    if {$edge >= $edge_1 && $edge <= $edge_2} {
      return [expr {$slew_1 + ($slew_2 - $slew_1) * ($edge - $edge_1) / double($edge_2 - $edge_1)}]
    }
  }
  return [lindex $pairs 1]
}
close $in

# logic value that case analysis holds a pin at flat, or "" when it switches
proc held_value {pin} {
  with_output_to_variable text {report_constant $pin}
  set held [lindex [lindex [split [string trim $text] "\n"] end] end]
  expr {$held in {0 1} ? $held : ""}
}

# single-cycle arrivals
# The slice's constraints give the paths from some inputs (ctl_phy_idle)
# two cycles for setup. Flat, those paths run on through the top into other
# slice pins (an idle release through fail_valid and the merge to the other
# copy's fail_ready), whose budgets are single-cycle figures. So the late
# arrivals at the inputs are taken with the arcs from those inputs' first
# cells disabled; the early ones, for hold, with every arc.
set multicycle_ports {}
dict for {port direction} $ports {
  if {$direction eq "input" && [string match multicycle* [port_setting $port multicycle_setup]]} {
    lappend multicycle_ports $port
  }
}
set single_late [dict create]
if {[llength $multicycle_ports]} {
  set disabled {}
  foreach slice $slices {
    foreach port $multicycle_ports {
      foreach load [get_pins -quiet -of_objects [get_nets $slice/$port] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set_disable_timing -from [get_property $load name] $cell
        lappend disabled [list [get_property $load name] $cell]
      }
    }
  }
  foreach slice $slices {
    dict for {port direction} $ports {
      if {$direction ne "input"} continue
      set late {}
      foreach load [get_pins -quiet -of_objects [get_nets $slice/$port] -filter "direction == input"] {
        lappend late {*}[lindex [clock_times report_arrival $load] 1]
      }
      dict set single_late $slice $port $late
    }
  }
  foreach item $disabled {
    unset_disable_timing -from [lindex $item 0] [lindex $item 1]
  }
  note_once "the late arrivals leave out the paths from [join $multicycle_ports {, }], which the slice's constraints time over two cycles"
}

set drivers {}
set cut_outputs {}
set ideal_slower 0
foreach slice $slices {
  set reference $mean($slice)
  dict for {port direction} $ports {
    set number [budget_row $port $direction]
    if {$number eq ""} {
      fail "$port ($direction) has no budget row for $mode mode"
      continue
    }
    if {[budget $number direction] eq "clock"} continue
    set max [budget $number max]
    set min [budget $number min]
    if {$max eq "" && $min eq "" && [budget $number load] eq "" && [budget $number driver] eq ""} continue
    set pin [get_pins $slice/$port]
    set inner [get_pins -quiet -of_objects [get_nets $slice/$port] -filter "direction == [expr {$direction eq "input" ? "input" : "output"}]"]
    set outer_net [get_nets -of_objects $pin]
    set outer_drivers [get_pins -quiet -of_objects $outer_net -filter "direction == output"]
    set constant 0
    foreach driver $outer_drivers {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set constant 1
      }
    }
    # A pin that the mode's case analysis holds flat (ctl_phy_idle and the
    # clamped PHY outputs in test mode) has no path to time in that mode.
    set held [held_value $pin]
    if {![llength $inner]} {
      if {$max eq "" && $min eq "" && [budget $number load] eq ""} {
        note_once "$port: no cell behind the pin in the slice"
      } else {
        fail "$slice/$port: no cell behind the pin"
      }
      continue
    }

    if {$direction eq "input"} {
      foreach driver $outer_drivers {
        dict lappend drivers $number [get_property [get_cells -of_objects $driver] ref_name]
      }
      set early {}
      set late {}
      set slew ""
      foreach load $inner {
        lassign [clock_times report_arrival $load] firsts seconds
        lappend early {*}$firsts
        if {![dict exists $single_late $slice $port]} {
          lappend late {*}$seconds
        }
        set load_slew [get_property $load slew_max]
        if {$load_slew ne "" && ($slew eq "" || $load_slew > $slew)} {
          set slew $load_slew
        }
      }

      if {[dict exists $single_late $slice $port]} {
        set late [dict get $single_late $slice $port]
      }

      # driver: the slew at the first cells against the budget's driving cell
      # fed by the same input edge as the top's last cell before the pin (a
      # single buffer or inverter); for any other driver, from an ideal edge.
      # The inputs slower than the cell from an ideal edge are counted too.
      if {[budget $number driver] ne "" && !$constant} {
        set edge 0.0
        set last [get_cells -quiet -of_objects $outer_drivers]
        if {[llength $outer_drivers] == 1 && [regexp {^(BUF|INV)} [get_property $last ref_name]]} {
          set edge [get_property [get_pins -of_objects $last -filter "direction == input"] slew_max]
        }
        if {![dict exists $alone_slews $port] || $slew eq "" || $edge eq ""} {
          fail "$slice/$port: no slew [expr {$slew eq "" || $edge eq "" ? "in the flat session" : "of the slice alone"}] to hold to the driver"
        } elseif {[set driver_slew [alone_slew $port $edge]] eq ""} {
          fail "$slice/$port: the top's last cell sees a $edge ps edge, beyond the slice alone's sweep"
        } else {
          record $slice $number slew [expr {$driver_slew - $slew}] $slew $port
          if {$slew > [alone_slew $port 0]} {
            incr ideal_slower
          }
        }
      }
      if {$max eq "" && $min eq ""} continue
      if {![llength $late]} {
        if {$constant} {
          note_once "$port: tied at the top, so constant, not timed"
          continue
        }
        if {$held ne ""} {
          note_once "$port: held at $held flat in this mode, so not timed"
          continue
        }
        fail "$slice/$port: no $top_clock arrival, yet the table budgets it"
        continue
      }
      set outside_max [expr {[tcl::mathfunc::max {*}$late] - $reference}]
      set outside_min [expr {[tcl::mathfunc::min {*}$early] - $reference}]
      if {[port_setting $port false_setup] eq "false"} {
        note_once "$port: setup false in this mode by the slice's constraints, so the input max is not judged"
      } else {
        record $slice $number input_max [expr {$max - $outside_max}] $outside_max $port
      }
      record $slice $number input_min [expr {$outside_min - $min}] $outside_min $port
      continue
    }

    # output
    if {$held ne ""} {
      note_once "$port: held at $held flat in this mode, so not timed"
      set hold_required {}
      set setup_required {}
    } else {
      set hold_required {}
      set setup_required {}
      foreach driver $inner {
        lassign [clock_times report_required $driver] firsts seconds
        lappend hold_required {*}$firsts
        lappend setup_required {*}$seconds
      }
    }
    if {$held ne ""} {
    } elseif {[port_setting $port false_setup] eq "false"} {
      note_once "$port: setup false in this mode by the slice's constraints, so the output max is not judged"
    } elseif {![llength $setup_required]} {
      lappend cut_outputs [list $slice $port setup]
    } else {
      set outside_max [expr {$period - $uncertainty(setup) + $reference - [tcl::mathfunc::min {*}$setup_required]}]
      record $slice $number output_max [expr {$max - $outside_max}] $outside_max $port
    }
    if {$held ne ""} {
    } elseif {![llength $hold_required]} {
      lappend cut_outputs [list $slice $port hold]
    } else {
      set outside_min [expr {$reference + $uncertainty(hold) - [tcl::mathfunc::max {*}$hold_required]}]
      record $slice $number output_min [expr {$outside_min - $min}] $outside_min $port
    }

    # load: the top's net from the slice's pin, wire and pins
    set load_budget [budget $number load]
    if {$load_budget ne ""} {
      with_output_to_variable text [list report_net -digits 3 $outer_net]
      if {![regexp {Total capacitance:\s*([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
        fail "can't read the load of [get_full_name $outer_net] at $slice/$port"
        continue
      }
      set load [expr {$high eq "" ? $low : $high}]
      record $slice $number load [expr {$load_budget - $load}] $load $port
    }
  }

  # alignment of the copy's mean arrival with the spine's
  dict for {number row} $budgets {
    if {[dict get $row direction] ne "mean"} continue
    set offset [expr {$mean($slice) - $mean(spine)}]
    record $slice $number mean_max [expr {[dict get $row max] - $offset}] $offset mean
    record $slice $number mean_min [expr {$offset - [dict get $row min]}] $offset mean
  }
}

# outputs without a required time outside
# In the test modes test_mode holds fail_valid low, which cuts the fail
# merge's south arms: the south copies' fail_data then reach no register
# flat. In shift mode scan_en also holds every spine register's scan enable
# at 1. Such a pin passes as not timed only if the paths are there without
# the mode's case analysis, and so are cut by it; a pin with no path even
# then fails.
if {[llength $cut_outputs]} {
  set case_ports {}
  set in [open $top_sdc]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?([A-Za-z_]\w*)\}?\]} $line -> port]} {
      lappend case_ports $port
    }
  }
  close $in

  # In capture mode scan_en stays at 0, as the capture pulse takes every
  # scan flop's D pin: a pin whose only path needs scan_en at 1 is one that
  # the pulse never samples, and must not pass as cut. On the present
  # netlists scan_en reaches only scan enable pins, so this changes nothing.
  if {$mode eq "capture"} {
    set case_ports [lsearch -all -inline -not -exact $case_ports scan_en]
  }
  if {[llength $case_ports]} {
    unset_case_analysis [get_ports $case_ports]
  }
  set cut_count 0
  foreach item $cut_outputs {
    lassign $item slice port side
    set found 0
    foreach driver [get_pins -quiet -of_objects [get_nets $slice/$port] -filter "direction == output"] {
      lassign [clock_times report_required $driver] firsts seconds
      if {[llength [expr {$side eq "hold" ? $firsts : $seconds}]]} {
        set found 1
      }
    }
    if {$found} {
      incr cut_count
    } else {
      fail "$slice/$port: no $top_clock $side required time outside, even without the case analysis on [join $case_ports {, }], yet the table budgets it"
    }
  }
  if {$cut_count} {
    note_once "$cut_count output checks (pin and side) have a $top_clock required time only without the case analysis on [join $case_ports {, }]: that case analysis cuts their paths flat, so they are not timed"
  }
}

if {$ideal_slower} {
  note_once "$ideal_slower input pins (copy and port) see a slower edge than the budget's driving cell gives the slice alone from an ideal input edge"
}
foreach text $notes {
  puts "NOTE $text"
}

# results, one line for each copy, row and check
file mkdir [file dirname $result_file]
set out [open $result_file w]
dict for {key found} $worst {
  lassign $key slice number check
  lassign $found margin outside pin
  puts $out [join [list $mode $corner $slice $number $check [format %.1f $margin] [format %.1f $outside] $pin] "\t"]
}
close $out
puts "results: $result_file"

# table: worst margin of each row and check over the copies
set checks {input_max input_min output_max output_min load slew mean_max mean_min}
puts "\nbudgets at $corner in $mode mode: worst margin over the [llength $slices] copies (outside figure, copy, port)"
puts [format "  %-4s %-14s %-14s %-7s %-10s %8s %8s %9s  %s" row group ports dir check budget outside margin where]
dict for {number row} $budgets {
  foreach check $checks {
    set found {}
    foreach slice $slices {
      if {![dict exists $worst [list $slice $number $check]]} continue
      lassign [dict get $worst [list $slice $number $check]] margin outside pin
      if {$found eq "" || $margin < [lindex $found 0]} {
        set found [list $margin $outside $slice $pin]
      }
    }
    if {$found eq ""} continue
    lassign $found margin outside slice pin
    set side [dict get {input_max max input_min min output_max max output_min min load load slew driver mean_max max mean_min min} $check]
    set figure [dict get $row $side]
    puts [format "  %-4s %-14s %-14s %-7s %-10s %8s %8.1f %9.1f  %s %s/%s" $number [dict get $row group] \
      [dict get $row ports] [dict get $row direction] $check $figure $outside $margin $slice \
      [dict get $orientation $slice] $pin]
  }
}

# the top's driving cells of each input row
puts "\ndriving cells at the top of each input row (their slews are judged above):"
dict for {number row} $budgets {
  if {![dict exists $drivers $number]} continue
  set cells [lsort -unique [dict get $drivers $number]]
  puts [format "  %-4s %-14s budget %-20s top %s" $number [dict get $row ports] [dict get $row driver] [join $cells " "]]
}

# judged: every copy, row and check
puts ""
foreach slice $slices {
  set misses 0
  set least ""
  dict for {key found} $worst {
    lassign $key where number check
    if {$where ne $slice} continue
    lassign $found margin outside pin
    if {$least eq "" || $margin < [lindex $least 0]} {
      set least [list $margin $number $check $pin]
    }
    if {$margin < 0} {
      if {$check eq "slew"} {
        fail [format "%s (%s) slew %s: %.1f ps at the slice's first cell, %.1f with the budget's %s fed by the same edge (row %s, %s)" $slice \
          [dict get $orientation $slice] $pin $outside [expr {$outside + $margin}] [dict get $budgets $number driver] \
          $number [dict get $budgets $number group]]
      } else {
        set side [dict get {input_max max input_min min output_max max output_min min load load mean_max max mean_min min} $check]
        fail [format "%s (%s) %s %s: outside %.1f against the budget's %s (row %s, %s)" $slice \
          [dict get $orientation $slice] $check $pin $outside [dict get $budgets $number $side] \
          $number [dict get $budgets $number group]]
      }
      incr misses
    }
  }
  if {$least eq ""} {
    fail "$slice: no port path measured"
  } elseif {!$misses} {
    lassign $least margin number check pin
    pass [format "%s (%s) within its budgets at %s in %s mode, least margin %.1f ps (%s %s, row %s)" $slice \
      [dict get $orientation $slice] $corner $mode $margin $check $pin $number]
  }
}
finish
