# Flat pclk insertion and skew across the top and every slice, with both levels' parasitics (CORNER = ss or ff)

set project_dir [file normalize [file dirname [info script]]/..]
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source $project_dir/flow/common/platform.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set library [dict get {ss slow ff fast} $corner]
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "$project_dir/build/top"}]
set slice_dir [expr {[info exists ::env(SLICE_DIR)] ? $::env(SLICE_DIR) : "$project_dir/build/slice"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 650.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 120.0}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "clock_flat $::corner: $::failures check(s) failed"
    exit 1
  }
  puts "clock_flat $::corner: all checks passed"
  exit 0
}

# views
# The slice enters as its routed netlist, not as its abstract, so its own
# clock tree and registers are timed in place.
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $project_dir/views/apg_pll.lef]] {
  read_lef -library $lef
}
foreach lib [concat [cell_libs $library] $macro_libs [list $project_dir/views/apg_pll_$corner.lib]] {
  read_liberty $lib
}

# netlists
# read_spef -path can't find an instance whose name is escaped in a
# hierarchical link, so the slices get plain names in run-time copies of the
# top netlist and parasitics.
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "$project_dir/build/checks/clock_flat_$corner"}]
file mkdir $work_dir
foreach {source copy pattern} [list \
    $top_dir/7_route.v $work_dir/top.v {\\gen_slice\[(\d+)\]\.u_slice(?=\s)} \
    $top_dir/7_route.spef $work_dir/top.spef {gen_slice\\\[(\d+)\\\]\\\.u_slice(?![\w.\\])}] {
  if {![file readable $source]} {
    fail "can't read $source"
    finish
  }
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
foreach netlist [list $work_dir/top.v $slice_dir/final.v] {
  read_verilog $netlist
}

# Hierarchical link keeps the slice boundary pins that both SPEF files name.
link_design -hier evora_apg

# constraints with the built tree
set ::clock_tree_built 1
read_sdc $project_dir/constraints/evora_apg.func.sdc
set_propagated_clock [all_clocks]

# unannotated driver count, from the tool's own report
proc unannotated {} {
  set text [with_output_to_variable report {report_parasitic_annotation}]
  if {![regexp {Found\s+(\d+)\s+unannotated} $report -> count]} {
    fail "can't read report_parasitic_annotation: [string range $report 0 200]"
    finish
  }
  return $count
}

# parasitics: the top, then each slice under its instance path
read_spef $work_dir/top.spef
set before [unannotated]
puts "top parasitics read: $before unannotated drivers left"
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
foreach slice $slices {
  read_spef -path $slice $slice_dir/final.spef
  set after [unannotated]
  puts "slice parasitics $slice: [expr {$before - $after}] drivers annotated, $after left"
  if {$after >= $before} {
    fail "parasitics of $slice did not annotate"
  }
  set before $after
}

# insertion and skew
# The tool's latency report gives the earliest early and latest late arrival
# of pclk at every register and SRAM clock pin, derates included, without
# CRPR. The registers take the rising edge, so the rise section is judged.
set latency [with_output_to_variable text {report_clock_latency -clock pclk -digits 1}]
puts $text
set found 0
set section ""
foreach line [split $text "\n"] {
  regexp {^(rise|fall) -> } $line -> section
  if {$section eq "rise" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> earliest latest]} {
    set found 1
    break
  }
}
if {!$found} {
  fail "can't read pclk from report_clock_latency"
  finish
}
set skew [expr {$latest - $earliest}]
puts [format "pclk insertion from u_pll/CLKOUT at %s: max %.1f ps, min %.1f ps, skew %.1f ps" $corner $latest $earliest $skew]
if {$latest > $insertion_limit} {
  fail [format "insertion %.1f ps over %.1f ps" $latest $insertion_limit]
} else {
  puts [format "PASS insertion %.1f ps (limit %.1f)" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  fail [format "skew %.1f ps over %.1f ps" $skew $skew_limit]
} else {
  puts [format "PASS skew %.1f ps (limit %.1f)" $skew $skew_limit]
}

# worst slack of a path set, or empty when none is timed
proc worst {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# flat slack on pclk, and at the PLL's configuration pins against refclk
foreach {label delay selection} [list \
    "pclk setup WNS" max [list -to [get_clocks pclk]] \
    "pclk hold WNS" min [list -to [get_clocks pclk]] \
    "PLL CFG/EN setup" max [list -to [get_pins {u_pll/CFG* u_pll/EN}]] \
    "PLL CFG/EN hold" min [list -to [get_pins {u_pll/CFG* u_pll/EN}]]] {
  set slack [worst $delay {*}$selection]
  if {$slack eq ""} {
    fail "$label: no path timed"
  } elseif {$slack < 0} {
    fail [format "%s %.1f ps" $label $slack]
  } else {
    puts [format "PASS %s %.1f ps" $label $slack]
  }
}
report_checks -path_delay max -to [get_pins {u_pll/CFG* u_pll/EN}] -digits 1
report_checks -path_delay min -to [get_pins {u_pll/CFG* u_pll/EN}] -digits 1
finish
