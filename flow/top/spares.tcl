# Spare cells of the spine after the scan stitch, before detailed placement and the trees
#
# Each group of flow/top/spares_plan.txt stands at the placed centroid of
# its logic, nudged to the nearest free sites outside the regions. Spare
# registers take the clock of most of the group's registers, ungated (aclk's
# root at the AXI4-Lite slave, pclk's root elsewhere), so that the tree stage
# balances them with their neighbours; they stay off the scan chains.

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/../common/spares.tcl
load_top_checkpoint 4_scan_stitch

set plan [spares_read_plan [file dirname [info script]]/spares_plan.txt]
set groups [spares_create $plan 2.0 {}]

set report [open $build_dir/4_spares.rpt w]
puts $report [format "%-6s %8s %8s %8s  %s" group x_um y_um anchors clock]
foreach group $groups {
  lassign $group name x y anchors clock
  puts $report [format "%-6s %8.1f %8.1f %8d  %s" $name $x $y $anchors $clock]
}
close $report

save_top_checkpoint 4_spares
