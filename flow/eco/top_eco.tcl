# Metal-only functional ECO of the routed top on its spare cells, with the ECO's slice views
#
# Reads the base top's routed database after its own ECO stage (8_eco.odb), applies the edit script of
# scripts/eco_patch.py inside an incremental global route, destroys the wires of every touched net, closes the
# global route and routes in detail; then extracts, times the changed paths before and after in the three modes, and
# writes 8_eco.odb, .def, .v, .spef, .rpt and .eco.rpt, which make copies to the names that sign-off reads. The stage
# fails when the router leaves a violation, when a touched net stays unrouted, or when any cell was added, moved,
# resized or removed, or a net changed its pins without an edit.
#
# Environment, beside the top's layout stages' own (flow/top/session.tcl, SLICE_DIR the ECO's slice views):
# BASE_DIR, the base top's build folder; EDITS, the edit script; POINTS, the patch's points.tcl.

source [file dirname [info script]]/../top/session.tcl
source [file dirname [info script]]/../top/report.tcl
source [file dirname [info script]]/eco_common.tcl

set base_dir $::env(BASE_DIR)
set edits $::env(EDITS)
set points_file $::env(POINTS)
set stage 8_eco
foreach file [list $base_dir/$stage.odb $base_dir/$stage.spef $edits $points_file $rcx_rules $slice_lef] {
  if {![file readable $file]} {
    error "eco: can't read $file"
  }
}
file mkdir $build_dir

# the base, timed on its own extraction in the three modes, as the top's ECO stage reads it
read_top_views
read_db $base_dir/$stage.odb
read_top_constraints 1
set_top_wire_values
read_test_constraints
define_process_corner -ext_model_index 0 $rcx_rules
set scenes {slow fast shift_slow shift_fast capture_slow capture_fast}
proc eco_read_parasitics {spef} {
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
  read_top_constraints 1
  read_test_constraints
}
eco_read_parasitics $base_dir/$stage.spef
set block [ord::get_db_block]

source $points_file
set end_pins [eco_end_pins $eco_changed_registers]
set before_slacks [eco_pin_slacks $end_pins $scenes]
set before_wns [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]

# the edits inside an incremental global route
set before [eco_snapshot]
global_route -start_incremental
source $edits
set cleared [eco_clear_wires]
global_route -end_incremental
puts "eco: [dict size $eco_touched] nets touched, $cleared wires destroyed"

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/$stage.drc.rpt -verbose 1
set violations [eco_violations $build_dir/$stage.drc.rpt]

set faults [eco_compare $before [eco_snapshot] $eco_touched]
if {$violations > 0} {
  lappend faults "$violations router violations in $build_dir/$stage.drc.rpt"
}
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend faults "touched net $name is unrouted"
  }
}

# checkpoint ahead of extraction, which drops the router's patches from the database
save_top_checkpoint $stage
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$stage.spef
eco_read_parasitics $build_dir/$stage.spef
report_stage $stage
report_test_modes $build_dir/$stage.rpt

set after_pins [lsort -unique [concat $end_pins [lmap name $eco_spare_registers {set name "$name/D"}]]]
set after_slacks [eco_pin_slacks $after_pins $scenes]
set report [open $build_dir/$stage.eco.rpt w]
puts $report "Metal-only ECO of the routed top ($base_dir/$stage.odb, edits $edits, slice views $slice_dir)"
puts $report [format "%-34s %d" "nets touched" [dict size $eco_touched]]
puts $report [format "%-34s %d" "router violations" $violations]
puts $report [format "%-34s %d" "cell or net faults" [llength $faults]]
puts $report [format "%-34s %.1f ps before, %.1f ps after" "setup WNS (slow)" $before_wns [sta::worst_slack -max]]
puts $report [format "%-34s %.1f ps before, %.1f ps after" "hold worst slack" $before_hold [sta::worst_slack -min]]
eco_write_summary $report $before_slacks $after_slacks $end_pins [lmap name $eco_spare_registers {set name "$name/D"}] $scenes
eco_write_slacks $report "changed paths before (ps)" $before_slacks $scenes
eco_write_slacks $report "changed paths after (ps), the spare registers' D pins added" $after_slacks $scenes
puts $report "touched nets"
foreach name [lsort [dict keys $eco_touched]] {
  puts $report "  $name"
}
foreach fault $faults {
  puts $report "fault: $fault"
}
close $report
foreach pin $after_pins {
  report_checks -path_delay min_max -to [get_pins $pin] -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $build_dir/$stage.paths.rpt
}
puts [read [open $build_dir/$stage.eco.rpt]]
if {[llength $faults] > 0} {
  error "eco: [llength $faults] faults, first: [lrange $faults 0 2]"
}
