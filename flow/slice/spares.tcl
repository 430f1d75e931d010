# Spare cells after the scan stitch, before detailed placement and the tree
#
# Each group of flow/slice/spares_plan.txt stands at the placed centroid of
# its logic, nudged to the nearest free sites. Spare registers are clocked
# from the pclk port net, ungated, so that the tree stage balances them with
# the rest; they stay off the scan chains.

source [file dirname [info script]]/../common/layout.tcl
source [file dirname [info script]]/../common/spares.tcl
load_checkpoint 4_scan_stitch
set block [ord::get_db_block]

set plan [spares_read_plan [file dirname [info script]]/spares_plan.txt]
set pclk [[$block findBTerm pclk] getNet]
set clocks [dict create]
foreach group [dict get $plan order] {
  dict set clocks $group $pclk
}
set groups [spares_create $plan 2.0 $clocks]

set report [open $build_dir/4_spares.rpt w]
puts $report [format "%-6s %8s %8s %8s  %s" group x_um y_um anchors clock]
foreach group $groups {
  lassign $group name x y anchors clock
  puts $report [format "%-6s %8.1f %8.1f %8d  %s" $name $x $y $anchors $clock]
}
close $report

save_checkpoint 4_spares
