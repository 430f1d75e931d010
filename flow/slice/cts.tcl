# Clock tree from the pclk pin, then setup and hold repair on the built tree

source [file dirname [info script]]/../common/layout.tcl
source [file dirname [info script]]/report.tcl
load_checkpoint 5_place

# tree
# Buffers of the first Vt; the leaves are clustered so that each clock gate
# and each group of registers gets a sharp edge (ASAP7's clock pins are held
# to 60 ps of slew at sign-off).
set clock_buffers {}
foreach size {4 8 12} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_$primary_tag
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -balance_levels
repair_clock_nets

# repair on the built tree
# Hold keeps 15 ps in hand: sign-off's extraction read the block's hold
# about 5 ps worse than the flow's estimate, and the top level's flat timing
# reads a few ps worse inside a block than the block alone.
read_constraints 1
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

estimate_parasitics -placement
save_checkpoint 6_cts
report_stage 6_cts
report_clock_skew -digits 1 >> $build_dir/6_cts.rpt
report_clock_latency -digits 1 > $build_dir/6_cts.latency.rpt
