# Synthesis of the top level to a flat ASAP7 netlist at the slow corner, the slice kept as a black box

set args [dict create {*}$argv]
set top [dict get $args top]
set out [dict get $args out]
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/common/platform.tcl
file mkdir $out

set_thread_count [dict get $args threads]

# barred cells
# The reset synchronizers are the only registers of the top with an
# asynchronous reset, so the flop with asynchronous set and reset is freed
# here; every other bar of the slice holds.
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells DFFASRHQN*]

# libraries
# The first library sets the units (ps, fF); the SRAM, PLL and slice views
# are in ns and pF, so they are read last. The slice is one cell of its
# timing view at the slow corner.
read_liberty [cell_libs slow]
read_liberty $macro_libs
read_liberty [dict get $args pll_lib]
read_liberty [dict get $args slice_lib]
read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs
set_dont_use $dont_use_cells
set_tie_cells -high [list $tie_high H] -low [list $tie_low L] -per_port

# registers
# Every register of the text stays under its own name and polarity, so that
# equivalence and the register checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gating
# The gate's test enable is tied low here and joined to scan_en at scan insertion.
set_clock_gating -cells $clock_gate_cell -min_bits 4

# sources
set sources {}
set includes {}
set list_file [open [dict get $args files]]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string match +incdir+* $line]} {
    lappend includes [string range $line 8 end]
  } else {
    lappend sources $line
  }
}
close $list_file
set rtl_options [list -top $top -no_translate_off -ignore_assertions -blackbox apg_slice]
foreach dir $includes {
  lappend rtl_options -include $dir
}
read_rtl {*}$rtl_options {*}$sources

# The constraints source the sign-off helper for their port budgets.
read_sdc -read_dir /opt/signoff [dict get $args sdc]

synthesize -stages $out/stages
write_hints $out/hints

# results
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/checks.rpt
report_self_check > $out/self_check.rpt

# cell count, area and Vt shares from the usage report
set block_masters [concat $macro_masters apg_slice apg_pll]
set counts [dict create macro 0 L 0 R 0 SL 0 other 0]
set areas [dict create macro 0.0 L 0.0 R 0.0 SL 0.0 other 0.0]
set usage [open $out/cell_usage.rpt]
foreach line [split [read $usage] \n] {
  if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count area cell]} continue
  if {$cell eq "cells"} continue
  if {$cell in $block_masters} {
    set class macro
  } elseif {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> class]} {
    set class other
  }
  dict incr counts $class $count
  dict set areas $class [expr {[dict get $areas $class] + $area}]
}
close $usage
set cell_total 0
set cell_area 0.0
foreach class {L R SL other} {
  incr cell_total [dict get $counts $class]
  set cell_area [expr {$cell_area + [dict get $areas $class]}]
}
set summary [open $out/cells.rpt w]
puts $summary [format "%-28s %10s %12s" "" cells "area (um2)"]
puts $summary [format "%-28s %10d %12.1f" "standard cells" $cell_total $cell_area]
foreach class {L R SL} name {LVT RVT SLVT} {
  puts $summary [format "%-28s %10d %12.1f  %5.1f%% of cells" "  $name" [dict get $counts $class] \
    [dict get $areas $class] [expr {100.0 * [dict get $counts $class] / max(1, $cell_total)}]]
}
puts $summary [format "%-28s %10d %12.1f" "slices and PLL" [dict get $counts macro] [dict get $areas macro]]
close $summary
if {[dict get $counts other] > 0} {
  error "cells of no known Vt in the netlist: see $out/cell_usage.rpt"
}
