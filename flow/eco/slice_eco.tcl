# Metal-only functional ECO of the routed slice on its spare cells
#
# Reads the base's routed database, applies the edit script of scripts/eco_patch.py inside an incremental global
# route, destroys the wires of every touched net, closes the global route and routes in detail; then extracts, times
# the changed paths before and after, and writes the checkpoint (7_route.odb, .spef, .drc.rpt, .rpt) from which the
# slice's own final, abstract and timing-view scripts make the ECO's files. The stage fails when the router leaves a
# violation, or when any cell was added, moved, resized or removed, or a net changed its pins without an edit.
#
# Environment, beside the layout stages' own (flow/common/layout.tcl): BASE_DIR, the base's build folder;
# EDITS, the edit script; POINTS, the patch's points.tcl (changed registers, spare registers taken).

source [file dirname [info script]]/../common/layout.tcl
source [file dirname [info script]]/../slice/report.tcl
source [file dirname [info script]]/eco_common.tcl

set base_dir $::env(BASE_DIR)
set edits $::env(EDITS)
set patch_file $::env(POINTS)
foreach file [list $base_dir/7_route.odb $base_dir/7_route.spef $edits $patch_file $rcx_rules] {
  if {![file readable $file]} {
    error "eco: can't read $file"
  }
}
file mkdir $build_dir

# the base, timed on its own extraction
read_views
read_db $base_dir/7_route.odb
read_constraints 1
set_wire_values
define_process_corner -ext_model_index 0 $rcx_rules
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/7_route.spef
}
set block [ord::get_db_block]

# the changed paths: ends at the changed registers and the spare registers that take new ones
source $patch_file
set changed $eco_changed_registers
set spare_regs $eco_spare_registers
set end_pins [eco_end_pins $changed]
set scenes {slow fast}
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

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $build_dir/7_route.drc.rpt -verbose 1
set violations [eco_violations $build_dir/7_route.drc.rpt]

set faults [eco_compare $before [eco_snapshot] $eco_touched]
if {$violations > 0} {
  lappend faults "$violations router violations in $build_dir/7_route.drc.rpt"
}

# checkpoint ahead of extraction, as the routing stage writes it
save_checkpoint 7_route
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_route.spef
}
report_stage 7_route
report_clock_skew -digits 1 >> $build_dir/7_route.rpt

set after_pins [lsort -unique [concat $end_pins [lmap name $spare_regs {set name "$name/D"}]]]
set after_slacks [eco_pin_slacks $after_pins $scenes]
set report [open $build_dir/7_eco.rpt w]
puts $report "Metal-only ECO of the routed slice ($base_dir/7_route.odb, edits $edits)"
puts $report [format "%-34s %d" "nets touched" [dict size $eco_touched]]
puts $report [format "%-34s %d" "router violations" $violations]
puts $report [format "%-34s %d" "cell or net faults" [llength $faults]]
puts $report [format "%-34s %.1f ps before, %.1f ps after" "setup WNS (slow)" $before_wns [sta::worst_slack -max]]
puts $report [format "%-34s %.1f ps before, %.1f ps after" "hold worst slack" $before_hold [sta::worst_slack -min]]
eco_write_summary $report $before_slacks $after_slacks $end_pins [lmap name $spare_regs {set name "$name/D"}] $scenes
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
    -digits 1 >> $build_dir/7_eco.paths.rpt
}
puts [read [open $build_dir/7_eco.rpt]]
if {[llength $faults] > 0} {
  error "eco: [llength $faults] faults, first: [lrange $faults 0 2]"
}
