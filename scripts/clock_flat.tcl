# Flat timing of the top and every slice copy with both levels' parasitics and constraints, one mode and corner a session

set project_dir [file normalize [file dirname [info script]]/..]
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source $project_dir/flow/common/platform.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# LEVEL flat times both levels together and judges. LEVEL slice and LEVEL top
# time each level alone, the slice by its own constraints and the top by the
# slice's timing view, so that the flat session can set its figures beside
# theirs. Sign-off loads one corner a session and reads each mode's SDC, and
# so does this script.
set level [setting LEVEL flat]
set mode [setting MODE func]
set corner [setting CORNER ss]
set library [dict get {ss slow ff fast} $corner]
set top_dir [file normalize [setting TOP_DIR $project_dir/build/top]]
set slice_dir [file normalize [setting SLICE_DIR $project_dir/build/slice]]
set top_sdc [file normalize [setting TOP_SDC $project_dir/constraints/evora_apg.$mode.sdc]]
set slice_sdc [file normalize [setting SLICE_SDC $project_dir/constraints/apg_slice.$mode.sdc]]
set extra_sdc [setting EXTRA_SDC ""]
set work_dir [file normalize [setting WORK_DIR $project_dir/build/checks/clock_flat_${mode}_$corner]]
set insertion_limit [setting INSERTION_LIMIT_PS 650.0]
set skew_limit [setting SKEW_LIMIT_PS 120.0]
set clkout_load_limit [setting CLKOUT_LOAD_LIMIT_FF 15.0]
set slice_mean_limit [setting SLICE_MEAN_LIMIT_PS 40.0]
set phy_insertion_min [setting PHY_INSERTION_MIN_PS 0.0]
set pending_file [setting PENDING $project_dir/signoff/pending]
set_thread_count [setting THREADS 4]
set failures 0
puts "clock_flat: level $level, mode $mode, corner $corner"

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS $message"
}

# A miss that the pending list names under KEY is reported open and fails
# nothing; a listed KEY whose figure meets fails, so that the row comes off.
proc judge_listed {key met message} {
  if {[catch {set channel [open $::pending_file]} error]} {
    fail "can't read the pending list: $error"
    return
  }
  set listed 0
  foreach line [split [read $channel] "\n"] {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      set listed 1
    }
  }
  close $channel
  if {$met && $listed} {
    fail "$message, but $key is still listed: take the row off"
  } elseif {$met} {
    pass $message
  } elseif {$listed} {
    puts "open $message (listed as $key)"
  } else {
    fail $message
  }
}

proc finish {} {
  check_inputs
  set name "clock_flat $::level $::mode $::corner"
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
set slice_view $slice_dir/apg_slice_$corner.lib
switch $level {
  flat { set inputs [list $top_dir/final.v $top_dir/final.spef $slice_dir/final.v $slice_dir/final.spef $top_sdc $slice_sdc] }
  top { set inputs [list $top_dir/final.v $top_dir/final.spef $slice_dir/apg_slice.lef $slice_view $top_sdc] }
  slice { set inputs [list $slice_dir/final.v $slice_dir/final.spef $slice_sdc] }
  default { error "LEVEL is flat, top or slice, not $level" }
}
if {$extra_sdc ne ""} {
  lappend inputs [file normalize $extra_sdc]
}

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
if {$level ne "top" && $mode eq "func" && [file readable $slice_dir/7_route.inputs]} {
  set in [open $slice_dir/7_route.inputs]
  set recorded [read $in]
  close $in
  if {[string first [lindex [exec sha256sum $slice_sdc] 0] $recorded] < 0} {
    puts "NOTE [file tail $slice_sdc] differs from the one that built $slice_dir"
  }
}

# The top is laid out around the slice's views; a note says when those were
# not the views of the slice read here.
if {$level ne "slice" && [file readable $top_dir/7_route.inputs] && [file readable $slice_dir/apg_slice.lef]} {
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
if {$level eq "top"} {
  lappend lefs $slice_dir/apg_slice.lef
  lappend libs $slice_view
}
foreach lef $lefs {
  read_lef -library $lef
}
foreach lib $libs {
  read_liberty $lib
}

# netlists
# read_spef -path can't find an instance whose name is escaped in a
# hierarchical link, so the slices get plain names in run-time copies of the
# top netlist and parasitics.
file mkdir $work_dir
if {$level ne "slice"} {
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
}
switch $level {
  flat {
    read_verilog $work_dir/top.v
    read_verilog $slice_dir/final.v
    link_design -hier evora_apg
  }
  top {
    read_verilog $work_dir/top.v
    link_design evora_apg
  }
  slice {
    read_verilog $slice_dir/final.v
    link_design apg_slice
  }
}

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
if {$level eq "flat"} {
  foreach cell [get_cells *] {
    if {[string match apg_slice* [get_property $cell ref_name]]} {
      lappend slices [get_full_name $cell]
    }
  }
  set slices [lsort -dictionary $slices]
  if {[llength $slices] != 8} {
    fail "found [llength $slices] slice instances, not 8: $slices"
  }
}

# parasitics: the top, then each slice copy under its instance path
# They come before the constraints, whose port budgets count from the
# registers' mean clock arrival.
if {$level eq "slice"} {
  read_spef $slice_dir/final.spef
  puts "slice parasitics read: [unannotated] unannotated drivers left"
} else {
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
}

# constraints of the mode, port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc [expr {$level eq "slice" ? $slice_sdc : $top_sdc}]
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
    if {$word in {-from -to -through -name -period -waveform -filter -lib_cell -pin}} {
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

if {$level eq "flat"} {
  set slice_commands [record_sdc $slice_sdc]
  set top_commands [record_sdc $top_sdc]
  set slice_clocks {}
  set replaced 0
  set carried {}

  # clocks: the top's clock at each copy's clock pin
  foreach command $slice_commands {
    if {[lindex $command 0] ne "create_clock"} continue
    lassign [split_command [lrange $command 1 end]] options value objects ends
    set name [dict get $ends -name]
    set period [dict get $ends -period]
    foreach slice $slices {
      set pins [slice_objects $slice [lindex $objects 0]]
      set clocks [get_property [lindex $pins 0] clocks]
      if {[llength $pins] != 1 || [llength $clocks] != 1} {
        fail "slice clock $name: [llength $clocks] top clocks at [get_full_name [lindex $pins 0]]"
        continue
      }
      set top_clock [get_name [lindex $clocks 0]]
      set top_period [get_property [lindex $clocks 0] period]
      if {abs($top_period - $period) > 0.001} {
        fail "slice clock $name has period $period, the top's $top_clock at [get_full_name $pins] [ps $top_period]"
      }
      dict set slice_clocks $slice $name $top_clock
    }
    lappend carried "clock $name is the top's [dict get $slice_clocks [lindex $slices 0] $name]"
  }

  # generated clocks on slice outputs: the top's generated clock on the one
  # top port that each copy's pin reaches
  foreach command $slice_commands {
    if {[lindex $command 0] ne "create_generated_clock"} continue
    lassign [split_command [lrange $command 1 end]] options value objects ends
    set name [dict get $ends -name]
    foreach slice $slices {
      set pins [slice_objects $slice [lindex $objects end]]
      set ports {}
      foreach endpoint [get_fanout -from $pins -flat -endpoints_only] {
        set port [get_ports -quiet [get_full_name $endpoint]]
        if {$port ne ""} {
          lappend ports [get_full_name $port]
        }
      }
      set found {}
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          if {[get_full_name $source] in $ports} {
            lappend found [get_name $clock]
          }
        }
      }
      if {[llength $pins] != 1 || [llength $ports] != 1 || [llength $found] != 1} {
        fail "slice generated clock $name: [get_full_name [lindex $pins 0]] reaches ports {$ports} with clocks {$found}"
        continue
      }
      dict set slice_clocks $slice $name [lindex $found 0]
    }
    lappend carried "generated clock $name is the top's generated clock on the port that each copy reaches"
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
}

if {$extra_sdc ne ""} {
  puts "extra constraints: $extra_sdc"
  source $extra_sdc
}

# slack
# Setup is every late check (setup, recovery, bounds, outputs) and hold every
# early one. Endpoints are split into those inside the slice copies and those
# of the top, so that each can be set beside its level's own session. A leaf
# register's data pin and an output port end every path through them, so
# their slack is the endpoint's. A slice view's pin also passes paths on, so
# the top's session takes the checks there from the paths that end there.
proc region {pin} {
  expr {[regexp {^gen_slice_\d+_u_slice/} [get_full_name $pin]] ? "slices" : "top"}
}

# The PLL's CFG and EN pins end paths too, with their setup and hold against
# REFCLK.
set view_pins {}
set endpoints {}
foreach pin [concat [all_registers -data_pins] [all_outputs] [get_pins -quiet {u_pll/CFG* u_pll/EN}]] {
  if {$level eq "top" && [regexp {^gen_slice_\d+_u_slice/[^/]+$} [get_full_name $pin]]} {
    lappend view_pins $pin
  } else {
    lappend endpoints $pin
  }
}

set figures {}
foreach {check delay property} {setup max slack_max hold min slack_min} {
  set worst {}
  foreach pin $endpoints {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack > 1e20} continue
    set where [expr {$level eq "slice" ? "slices" : [region $pin]}]
    foreach key [list all $where] {
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $pin]
      }
    }
  }
  if {[llength $view_pins]} {
    foreach path [find_timing_paths -path_delay $delay -to $view_pins -group_path_count 1] {
      set slack [get_property $path slack]
      foreach key {all slices} {
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack [get_property $path endpoint]]
        }
      }
    }
  }
  if {![dict exists $worst all]} {
    fail "$check: no path timed"
    continue
  }
  puts "\n$check, worst paths:"
  set paths [lrange [find_timing_paths -path_delay $delay -group_path_count 15 -sort_by_slack] 0 14]
  foreach path $paths {
    puts [format "  %8s ps  %s -> %s" [ps [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set first [lindex $paths 0]
  if {abs([get_property $first slack] - [lindex [dict get $worst all] 0]) > 0.05} {
    fail "$check: worst endpoint [get_full_name [lindex [dict get $worst all] 1]] disagrees with the worst path to [get_full_name [get_property $first endpoint]]"
  }
  dict for {key found} $worst {
    lassign $found slack pin
    dict set figures ${check}_wns_ps_$key [ps $slack]
    dict set figures ${check}_endpoint_$key [get_full_name $pin]
  }
  report_checks -path_delay $delay -to [lindex [dict get $worst all] 1] -digits 1 \
    -format full_clock_expanded -fields {fanout cap slew}
}

# figures file, and the levels' own figures beside the flat ones
set figure_file $work_dir/figures_$level.txt
set out [open $figure_file w]
dict for {key value} $figures {
  puts $out [list $key $value]
}
close $out

if {$level ne "flat"} {
  foreach check {setup hold} {
    if {[dict exists $figures ${check}_wns_ps_all]} {
      puts [format "%s WNS of the %s alone at %s in %s mode: %s ps (%s)" $check $level $corner $mode \
        [dict get $figures ${check}_wns_ps_all] [dict get $figures ${check}_endpoint_all]]
    }
  }
  finish
}

# A level's figures count only if its session ran after every input changed.
set newest_input [tcl::mathfunc::max {*}[lmap stamp [dict values $stamps] { lindex $stamp 1 }]]
set own [dict create flat $figures]
foreach other {slice top} {
  set file $work_dir/figures_$other.txt
  if {![file readable $file] || [file mtime $file] < $newest_input} {
    fail "no figures of the $other's own session at $corner in $mode mode ($file)"
    continue
  }
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[llength $line] == 2} {
      dict set own $other {*}$line
    }
  }
  close $in
}
proc own {session key} {
  expr {[dict exists $::own $session $key] ? [dict get $::own $session $key] : "-"}
}
puts "\nworst slack (ps) at $corner in $mode mode, by where the path ends:"
puts [format "  %-6s %12s %12s %12s %12s %12s %12s" "" "slice" "slice pins" "flat" "top" "flat" "flat"]
puts [format "  %-6s %12s %12s %12s %12s %12s %12s" check "alone" "top alone" "slices" "alone" "top" "all"]
foreach check {setup hold} {
  puts [format "  %-6s %12s %12s %12s %12s %12s %12s" $check [own slice ${check}_wns_ps_slices] \
    [own top ${check}_wns_ps_slices] [own flat ${check}_wns_ps_slices] [own top ${check}_wns_ps_top] \
    [own flat ${check}_wns_ps_top] [own flat ${check}_wns_ps_all]]
}

# judged slack
foreach check {setup hold} {
  set slack [dict get $figures ${check}_wns_ps_all]
  set text "flat $check WNS $slack ps at $corner in $mode mode ([dict get $figures ${check}_endpoint_all])"
  if {$slack < 0} {
    fail $text
  } else {
    pass $text
  }
}

# PLL pins
# CFG and EN are sampled by REFCLK inside the PLL's view (120 ps setup, 40 ps
# hold). They are judged in functional mode, where the PLL runs. In the test
# modes (shift and capture) test_mode holds EN at 0, and the mode's
# constraints may stop refclk, so whatever is timed there is only reported.
set pll_pins [get_pins {u_pll/CFG* u_pll/EN}]
puts "\nREFCLK carries [llength [get_property [get_pins u_pll/REFCLK] clocks]] clock(s) in $mode mode"
foreach {check delay} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -to $pll_pins -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$mode ne "func"} {
    puts "PLL CFG/EN $check in $mode mode, not judged: [expr {$worst eq "" ? "no path timed" : "[ps [lindex $worst 0]] ps"}]"
    continue
  }
  if {$worst eq ""} {
    fail "PLL CFG/EN $check: no path timed"
    continue
  }
  lassign $worst slack pin
  set text "PLL CFG/EN $check [ps $slack] ps against REFCLK at $corner in $mode mode ($pin)"
  if {$slack < 0} {
    fail $text
  } else {
    pass $text
  }
  report_checks -path_delay $delay -to [get_pins $pin] -digits 1
}

# The rest measures pclk from the PLL's CLKOUT, which only functional mode
# has: in the test modes every register clocks from tclk through the muxes.
if {$mode ne "func"} {
  finish
}

# slack left at each copy's PHY ports
# Read here, with the mode's derates and uncertainties, before the arrivals
# below are read without derate. The top's constraints give the PHY rows
# their 290 ps counted from the top's mean pclk arrival; what a copy's ports
# have beyond that is the room its PHY row's registers have around that mean.
# Outputs: registers clocked d later gain d of setup and lose d of hold.
# Inputs (dq_in): they lose d of setup and gain d of hold.
set phy_output_patterns {ce_n* cle* ale* we_n* re_n* wp_n* dq_out* dq_oe strobe}
set phy_slack {}
foreach slice $slices {
  if {![regexp {^gen_slice_(\d+)_u_slice$} $slice -> index]} continue
  set row phy_[expr {$index % 2 ? "s" : "n"}][expr {$index / 2}]
  set outputs [get_ports -quiet [lmap pattern $phy_output_patterns { string cat ${row}_ $pattern }]]
  set inputs [get_ports -quiet ${row}_dq_in*]
  foreach {kind ports side} [list out $outputs -to in $inputs -from] {
    if {![llength $ports]} {
      fail "$row: no PHY [expr {$kind eq "in" ? "input" : "output"}] ports found"
      continue
    }
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay $side $ports -group_path_count 100 -endpoint_path_count 1 \
          -sort_by_slack] {
        set slack [get_property $path slack]
        if {$slack eq "" || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        fail "$row: no $check path timed [expr {$kind eq "in" ? "from its PHY inputs" : "to its PHY outputs"}]"
        continue
      }
      dict set phy_slack $row $kind $check $worst
    }
  }
}

# slack left at the fail link's ports
# The same reading for the fail-memory block, which clocks the link's far
# registers from pclk_out: outputs fail_valid and fail_data, input fail_ready.
set fail_slack {}
set fail_ports [list out [get_ports -quiet {fail_valid fail_data*}] -to in [get_ports -quiet fail_ready] -from]
foreach {kind ports side} $fail_ports {
  if {![llength $ports]} {
    fail "fail link: no [expr {$kind eq "in" ? "input" : "output"}] ports found"
    continue
  }
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay $side $ports -group_path_count 200 -endpoint_path_count 1 \
        -sort_by_slack] {
      set slack [get_property $path slack]
      if {$slack eq "" || abs($slack) > 1e20} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      fail "fail link: no $check path timed [expr {$kind eq "in" ? "from fail_ready" : "to fail_valid and fail_data"}]"
      continue
    }
    dict set fail_slack $kind $check $worst
  }
}

# The top's constraints count the PHY budgets from their own reading of the
# mean pclk arrival (sign-off's, with drivers and derates set), and the slack
# above is against it: that reading is the reference for the PHY rows below.
if {[llength [info commands mean_clock_arrival]]} {
  set phy_reference [mean_clock_arrival pclk]
  puts [format "mean pclk arrival as the top's constraints read it at %s: %.1f ps" $corner $phy_reference]
} else {
  set phy_reference ""
  fail "mean_clock_arrival is not defined in this session: no reference for the PHY rows' windows"
}

# CLKOUT load, pins and wire from the top's parasitics
set net [get_nets -of_objects [get_pins u_pll/CLKOUT]]
with_output_to_variable text {report_net -digits 3 $net}
puts $text
if {![regexp {Total capacitance:\s*([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
  fail "can't read the load of u_pll/CLKOUT"
} else {
  set load [expr {$high eq "" ? $low : $high}]
  set text "PLL CLKOUT load $load fF at $corner (limit $clkout_load_limit)"
  if {$load > $clkout_load_limit} {
    fail $text
  } else {
    pass $text
  }
}

# insertion and skew of pclk
# The sinks are every register and SRAM clock pin of both levels that pclk
# reaches, and the arrival at each is its rising-edge latency from
# u_pll/CLKOUT with the mode's 5% derate. Insertion is judged on the latest
# late arrival. Skew is judged as sign-off's clock reconvergence reads it:
# for two sinks, the later one's late arrival less the other's early arrival,
# less the pessimism of the path they share (the late less the early arrival
# at the pin where their clock paths part), and the judged skew is the most
# of that over every pair. The latest less the earliest arrival without
# derate is shown beside it.
set sinks [all_registers -clock pclk -clock_pins]
if {[llength [all_registers -fall_clock pclk -clock_pins]]} {
  fail "pclk reaches falling-edge sinks, which this measure leaves out"
}
proc sink_group {pin} {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(gen_slice_\d+_u_slice)/} [get_full_name $pin] -> slice]} {
    return "spine registers"
  }
  expr {[get_property $cell ref_name] in $::macro_masters ? "$slice SRAM clock pins" : "$slice registers"}
}
set arrivals {}
foreach pin $sinks {
  dict set arrivals $pin [list [sink_group $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# pclk's tree, from u_pll/CLKOUT through buffers, inverters, clock gates and
# muxes to the sinks
# Each node is a tree cell's output pin; its children are the input pins on
# its net. A child that is a sink is a leaf, one on a tree cell leads to that
# cell's node. An inverting cell swaps the edge that the rising edge at the
# sinks comes from. Every sink must be reached once, and nothing else. The
# database escapes brackets in instance names, which the timer's names don't.
set sink_names [dict create]
foreach pin $sinks {
  dict set sink_names [get_full_name $pin] $pin
}
set tree_cell_pattern {^(BUF|INV|HB|ICG|CKINV|MUX|AO22|AND2|OR2|NAND2|NOR2)}
set tree_nodes [dict create]
set tree_reached [dict create]
set tree_errors {}
proc tree_walk {driver inverted depth} {
  global tree_nodes tree_reached sink_names tree_cell_pattern tree_errors
  set name "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
  set net [$driver getNet]
  set children {}
  if {$depth > 64} {
    lappend tree_errors "$name: more than 64 levels"
    return $name
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    set master [[$inst getMaster] getName]
    if {[dict exists $sink_names $pin_name]} {
      lappend children [list sink $pin_name]
      dict incr tree_reached $pin_name
      continue
    }
    if {![regexp $tree_cell_pattern $master]} continue
    set cell_inverted [expr {[string match INV* $master] || [string match CKINV* $master] ||
      [string match NAND* $master] || [string match NOR* $master]}]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lappend children [list node [tree_walk $output [expr {$inverted ^ $cell_inverted}] [expr {$depth + 1}]]]
    }
  }
  dict set tree_nodes $name [list $inverted $children]
  return $name
}
set clkout [[ord::get_db_block] findInst u_pll]
set tree_root ""
if {$clkout eq "NULL" || [set clkout_iterm [$clkout findITerm CLKOUT]] eq "NULL"} {
  fail "no u_pll/CLKOUT in the database: no tree to read the skew from"
} else {
  set tree_root [tree_walk $clkout_iterm 0 0]
}
foreach error $tree_errors {
  fail "pclk tree: $error"
}
set unreached 0
set twice 0
foreach name [dict keys $sink_names] {
  if {![dict exists $tree_reached $name]} {
    incr unreached
    if {$unreached <= 5} {
      puts "  sink not reached from u_pll/CLKOUT through tree cells: $name"
    }
  } elseif {[dict get $tree_reached $name] > 1} {
    incr twice
  }
}
if {$unreached || $twice} {
  fail "pclk tree: $unreached of [dict size $sink_names] sinks not reached, $twice reached more than once"
}

# early and late arrival at each node, derates in, of the edge that becomes
# the sinks' rising edge
set node_arrivals [dict create]
dict for {name node} $tree_nodes {
  lassign $node inverted
  if {$name eq "u_pll/CLKOUT"} {
    set pin [get_pins u_pll/CLKOUT]
  } else {
    set pin [get_pins $name]
  }
  set edge [expr {$inverted ? "fall" : "rise"}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} {
    fail "pclk tree: no arrival at $name"
    set early 0.0
    set late 0.0
  }
  dict set node_arrivals $name [list $early $late]
}

# Bottom up: each node's latest late and earliest early sink arrival with the
# sinks that give them, and the worst pair of sinks that part at the node.
set tree_worst [list -1e30]
proc tree_extremes {name} {
  global tree_nodes node_arrivals arrivals sink_names tree_worst
  set latest {}
  set earliest {}
  set index 0
  foreach child [lindex [dict get $tree_nodes $name] 1] {
    lassign $child kind child_name
    if {$kind eq "sink"} {
      lassign [dict get $arrivals [dict get $sink_names $child_name]] group early late
      set late_sink $child_name
      set early_sink $child_name
    } else {
      lassign [tree_extremes $child_name] late late_sink early early_sink
      if {$late_sink eq ""} continue
    }
    lappend latest [list $late $late_sink $index]
    lappend earliest [list $early $early_sink $index]
    incr index
  }
  if {![llength $latest]} {
    return [list -1e30 "" 1e30 ""]
  }
  set latest [lsort -real -decreasing -index 0 $latest]
  set earliest [lsort -real -increasing -index 0 $earliest]
  if {[llength $latest] > 1} {
    lassign [dict get $node_arrivals $name] node_early node_late
    set pessimism [expr {$node_late - $node_early}]
    foreach late_row [lrange $latest 0 1] {
      foreach early_row [lrange $earliest 0 1] {
        if {[lindex $late_row 2] == [lindex $early_row 2]} continue
        set skew [expr {[lindex $late_row 0] - [lindex $early_row 0] - $pessimism}]
        if {$skew > [lindex $tree_worst 0]} {
          set tree_worst [list $skew [lindex $late_row 1] [lindex $late_row 0] [lindex $early_row 1] \
            [lindex $early_row 0] $name $pessimism]
        }
      }
    }
  }
  lassign [lindex $latest 0] late late_sink
  lassign [lindex $earliest 0] early early_sink
  return [list $late $late_sink $early $early_sink]
}
if {$tree_root ne ""} {
  tree_extremes $tree_root
}

# cross-check with the tool's own latency report, derates in
with_output_to_variable text {report_clock_latency -clock pclk -digits 3}
if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*\n} $text -> tool_min tool_max]} {
  fail "can't read pclk from report_clock_latency"
  finish
}
unset_timing_derate
foreach pin $sinks {
  dict lappend arrivals $pin [get_property $pin arrival_max_rise]
}

set groups {}
dict for {pin found} $arrivals {
  lassign $found group early late nominal
  dict lappend groups $group [list $pin $early $late $nominal]
  dict lappend groups all [list $pin $early $late $nominal]
  if {![string match "*SRAM*" $group]} {
    dict lappend groups "all registers" [list $pin $early $late $nominal]
  }
}
proc extreme {rows index order} {
  lindex [lsort -real -index $index -$order $rows] 0
}
puts "\npclk arrival from u_pll/CLKOUT at $corner, rising edge, ps (nominal: no derate; early and late: 5% derate)"
puts [format "  %-36s %6s %9s %9s %9s %9s %9s %9s" group sinks "nom min" "nom max" "nom mean" "nom skew" "early min" "late max"]
foreach group [list {*}[lsort -dictionary [dict keys [dict remove $groups all "all registers"]]] "all registers" all] {
  set rows [dict get $groups $group]
  set nominal [lmap row $rows { lindex $row 3 }]
  set low [lindex [extreme $rows 3 increasing] 3]
  set high [lindex [extreme $rows 3 decreasing] 3]
  set mean [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]
  set early [lindex [extreme $rows 1 increasing] 1]
  set late [lindex [extreme $rows 2 decreasing] 2]
  puts [format "  %-36s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $group [llength $rows] $low $high $mean \
    [expr {$high - $low}] $early $late]
}
set all [dict get $groups all]
set first_pin [lindex [extreme $all 3 increasing] 0]
set first [lindex [extreme $all 3 increasing] 3]
set last_pin [lindex [extreme $all 3 decreasing] 0]
set last [lindex [extreme $all 3 decreasing] 3]
set early [lindex [extreme $all 1 increasing] 1]
set late [lindex [extreme $all 2 decreasing] 2]
puts "  earliest sinks (nominal):"
foreach row [lrange [lsort -real -index 3 $all] 0 4] {
  puts [format "    %7.1f %s" [lindex $row 3] [get_full_name [lindex $row 0]]]
}
puts "  latest sinks (nominal):"
foreach row [lrange [lsort -real -decreasing -index 3 $all] 0 4] {
  puts [format "    %7.1f %s" [lindex $row 3] [get_full_name [lindex $row 0]]]
}
if {abs($early - $tool_min) > 0.05 || abs($late - $tool_max) > 0.05} {
  fail "sinks disagree with report_clock_latency: [ps $early] to [ps $late] ps here, $tool_min to $tool_max there"
}

set nominal_skew [expr {$last - $first}]
set spread [expr {$late - $early}]
puts [format "pclk insertion at %s: nominal %.1f to %.1f ps, derated %.1f to %.1f ps" $corner $first $last $early $late]
puts [format "pclk nominal skew at %s, not judged: %.1f ps, latest less earliest arrival without derate (%s to %s)" \
  $corner $nominal_skew [get_full_name $first_pin] [get_full_name $last_pin]]
puts [format "pclk derate spread at %s, not judged: %.1f ps, latest late less earliest early arrival, no pessimism removed" \
  $corner $spread]
set text [format "pclk insertion %.1f ps late at %s (limit %.1f)" $late $corner $insertion_limit]
if {$late > $insertion_limit} {
  fail $text
} else {
  pass $text
}
if {[llength $tree_worst] < 7} {
  fail "pclk skew: no pair of sinks found in the tree"
} else {
  lassign $tree_worst skew late_sink late_arrival early_sink early_arrival parting pessimism
  puts "pclk skew at $corner, judged: over every pair of the [llength $all] register and SRAM clock pins of the spine"
  puts "  and the slices, the later one's late arrival less the other's early arrival (5% derate) less the"
  puts "  pessimism of their common path from u_pll/CLKOUT"
  puts [format "  late  %7.1f ps %s" $late_arrival $late_sink]
  puts [format "  early %7.1f ps %s" $early_arrival $early_sink]
  puts [format "  paths part at %s, common path pessimism %.1f ps" $parting $pessimism]
  puts [format "pclk skew at %s: %.1f ps" $corner $skew]
  set text [format "pclk skew %.1f ps at %s with OCV and common path pessimism removed (limit %.1f)" $skew $corner \
    $skew_limit]
  judge_listed clock_flat_skew_$corner [expr {$skew <= $skew_limit}] $text
}

# forwarded clocks and the slices' means
# The reference is the top's mean: the mean nominal arrival over every
# register clock pin of both levels. Each slice copy's mean is set beside it;
# the slice's PHY inputs keep a hold margin against that reference (its
# constraints' alignment term), which bounds each copy's offset. The arrival
# of each forwarded clock at its top port is set beside the top's mean and
# beside its own slice's mean, and that of pclk_out beside the top's mean.
# These are figures with no limit of their own; the PHY rows' insertion and
# window below count from the constraints' reading of the mean and are judged.
set registers [dict get $groups "all registers"]
set top_mean [expr {[tcl::mathop::+ {*}[lmap row $registers { lindex $row 3 }]] / [llength $registers]}]
puts [format "\ntop's mean pclk arrival at %s: %.1f ps over %d register clock pins (nominal)" $corner $top_mean \
  [llength $registers]]
set offsets {}
set forwarded [dict create]
foreach slice $slices {
  if {![regexp {^gen_slice_(\d+)_u_slice$} $slice -> index]} {
    fail "slice instance $slice has no index"
    continue
  }
  set rows [dict get $groups "$slice registers"]
  set mean [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 3 }]] / [llength $rows]}]
  lappend offsets [expr {$mean - $top_mean}]
  set port phy_[expr {$index % 2 ? "s" : "n"}][expr {$index / 2}]_clk
  set arrival [get_property [get_ports $port] arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    fail "$port: pclk does not reach the port"
    continue
  }
  if {[lsearch -exact [get_property [get_ports $port] clocks] [get_clocks $port]] < 0} {
    fail "$port: no generated clock of its own on the port"
  }
  puts [format "  %s arrival at %s: %.1f ps, %+.1f ps from the top's mean, %+.1f ps from its slice's mean (%s, %.1f ps, %+.1f ps from the top's)" \
    $port $corner $arrival [expr {$arrival - $top_mean}] [expr {$arrival - $mean}] $slice $mean [expr {$mean - $top_mean}]]
  dict set forwarded $port $arrival
}

# PHY rows' insertion and window
# A PHY row clocks its registers from its phy_<n|s><p>_clk port through a
# network of its own. To use the 290 ps budgets as stated, its registers clock
# at the top's mean as the top's constraints read it (the reference above,
# from which sign-off counts the budgets), so the insertion it must add behind
# the port is that mean less the forwarded clock's arrival at the port. Its
# window is the range of insertion over which every PHY port of its copy still
# meets setup and hold at this corner: shorter by the least of the outputs'
# setup and the inputs' hold slack, longer by the least of the outputs' hold
# and the inputs' setup slack (slack as read above, derated, against the top's
# constraints). A network can't be shorter than nothing, so a window starts at
# 0 at least. The insertion must be at least PHY_INSERTION_MIN_PS (0: the PHY
# row can build a network at all) and the window must hold it. The nominal
# mean over every register clock pin (above) is shown beside it.
puts [format "\nPHY rows at %s: insertion each must add behind its clock port so that its registers clock at the top's mean, and its window" $corner]
dict for {port arrival} $forwarded {
  set row [string range $port 0 end-4]
  if {$phy_reference eq ""} {
    fail "$row: no reference mean, so no insertion or window"
    continue
  }
  if {![dict exists $phy_slack $row out setup] || ![dict exists $phy_slack $row out hold] ||
      ![dict exists $phy_slack $row in setup] || ![dict exists $phy_slack $row in hold]} {
    fail "$row: no slack at its PHY ports, so no window"
    continue
  }
  set insertion [expr {$phy_reference - $arrival}]
  set early [tcl::mathfunc::min [dict get $phy_slack $row out setup] [dict get $phy_slack $row in hold]]
  set late [tcl::mathfunc::min [dict get $phy_slack $row out hold] [dict get $phy_slack $row in setup]]
  set low [tcl::mathfunc::max 0.0 [expr {$insertion - $early}]]
  set high [expr {$insertion + $late}]
  puts [format "  %s PHY row at %s: insertion %.1f ps, window %.1f to %.1f ps (registers %+.1f to %+.1f ps from the top's mean; %.1f ps to the mean over all register pins; slack: outputs setup %.1f hold %.1f, dq_in setup %.1f hold %.1f)" \
    $row $corner $insertion $low $high [expr {-$early}] $late [expr {$top_mean - $arrival}] \
    [dict get $phy_slack $row out setup] [dict get $phy_slack $row out hold] [dict get $phy_slack $row in setup] \
    [dict get $phy_slack $row in hold]]
  set text [format "%s PHY row insertion %.1f ps at %s (least %.1f)" $row $insertion $corner $phy_insertion_min]
  if {$insertion < $phy_insertion_min} {
    fail $text
  } else {
    pass $text
  }
  set text [format "%s PHY row window %.1f to %.1f ps at %s holds its insertion" $row $low $high $corner]
  if {$early < 0 || $late < 0 || $high < 0} {
    fail $text
  } else {
    pass $text
  }
}
if {[llength $offsets] == [llength $slices] && [llength $offsets] > 0} {
  set lowest [tcl::mathfunc::min {*}$offsets]
  set highest [tcl::mathfunc::max {*}$offsets]
  set furthest [tcl::mathfunc::max [expr {abs($lowest)}] [expr {abs($highest)}]]
  puts [format "slice means at %s: %+.1f to %+.1f ps from the top's mean, spread %.1f ps" $corner $lowest $highest \
    [expr {$highest - $lowest}]]
  set text [format "slice means within %.1f ps of the top's mean at %s (limit %.1f)" $furthest $corner \
    $slice_mean_limit]
  if {$furthest > $slice_mean_limit} {
    fail $text
  } else {
    pass $text
  }
}
set arrival [get_property [get_ports pclk_out] arrival_max_rise]
if {$arrival eq "" || abs($arrival) > 1e20} {
  fail "pclk_out: pclk does not reach the port"
} else {
  puts [format "forwarded clock pclk_out, arrival at %s: %.1f ps, %+.1f ps from the top's mean" $corner $arrival \
    [expr {$arrival - $top_mean}]]

  # fail-memory block's insertion and window, as for a PHY row
  if {$phy_reference eq ""} {
    fail "fail-memory block: no reference mean, so no insertion or window"
  } elseif {[llength [dict keys $fail_slack]] != 2} {
    fail "fail-memory block: no slack at the fail link's ports, so no window"
  } else {
    set insertion [expr {$phy_reference - $arrival}]
    set early [tcl::mathfunc::min [dict get $fail_slack out setup] [dict get $fail_slack in hold]]
    set late [tcl::mathfunc::min [dict get $fail_slack out hold] [dict get $fail_slack in setup]]
    set low [tcl::mathfunc::max 0.0 [expr {$insertion - $early}]]
    set high [expr {$insertion + $late}]
    puts [format "  fail-memory block at %s: insertion %.1f ps behind pclk_out, window %.1f to %.1f ps (slack: outputs setup %.1f hold %.1f, fail_ready setup %.1f hold %.1f)" \
      $corner $insertion $low $high [dict get $fail_slack out setup] [dict get $fail_slack out hold] \
      [dict get $fail_slack in setup] [dict get $fail_slack in hold]]
    set text [format "fail-memory block window %.1f to %.1f ps at %s holds its insertion of %.1f ps" $low $high $corner \
      $insertion]
    if {$insertion < $phy_insertion_min || $early < 0 || $late < 0 || $high < 0} {
      fail $text
    } else {
      pass $text
    }
  }
}
finish
