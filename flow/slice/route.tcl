# Routing up to M6: global route, repair, detailed route, fill, extraction

source [file dirname [info script]]/../common/layout.tcl
source [file dirname [info script]]/report.tcl
load_checkpoint 6_cts 1

# global route and repair
global_route -congestion_iterations 50 -congestion_report_file $build_dir/7_route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 8 -hold_missed_only
detailed_placement
check_placement
global_route -congestion_iterations 50 -verbose

# detailed route
# Wires start on M2; the cells' M1 pins are reached through V1. With M1
# wires allowed the router kept leaving an M1 corner-spacing fault between
# dense cells.
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $build_dir/7_route.drc.rpt -verbose 1

# repair on the extracted routes
# Hold is repaired last on the extracted wires, to 8 ps, at the ends that miss
# it: sign-off's extraction read the slice's hold about 3 ps under the flow's,
# and the flat timing at the top reads the slice's own paths no worse than
# the slice alone. Setup keeps 15 ps; slack over that goes to area (-recover).
define_process_corner -ext_model_index 0 $rcx_rules
repair_routed_timing -setup_margin 15 -hold_margin 8 -hold_args {-hold_missed_only} -recover \
  -extract_args [list -ext_model_file $rcx_rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $build_dir/7_route.drc.rpt]

# fill
# Each gap takes fill of its neighbours' Vt, so that the implants join.
set fillers {}
foreach tag {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement

# The checkpoint is written ahead of extraction, which drops the router's
# patches from the database.
save_checkpoint 7_route

# extraction and timing
# The kit has one set of extraction rules; the SPEF is read into each corner
# by itself, as sign-off does.
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_route.spef
}
report_stage 7_route
report_clock_skew -digits 1 >> $build_dir/7_route.rpt
