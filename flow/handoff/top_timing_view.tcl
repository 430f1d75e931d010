# Timing model of the routed top at one corner (CORNER = ss, tt or ff)

source [file dirname [info script]]/../common/platform.tcl
set top_dir $::env(TOP_DIR)
set slice_dir $::env(SLICE_DIR)
set sdc_file $::env(SDC_FILE)
set out_file $::env(OUT_FILE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
set project_dir [file normalize [file dirname [info script]]/../..]
set library [dict get {ss slow tt typical ff fast} $corner]

# One corner alone in the session: with several loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses in the chip. The
# slices enter by their own timing views of the same corner.
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $project_dir/views/apg_pll.lef $slice_dir/apg_slice.lef]] {
  read_lef -library $lef
}
foreach lib [concat [cell_libs $library] $macro_libs [list $project_dir/views/apg_pll_$corner.lib \
    $slice_dir/apg_slice_$corner.lib]] {
  read_liberty $lib
}
read_db $top_dir/8_eco.odb

# The constraints are read as they stand: with timing_views set, they leave
# out set_driving_cell, whose delay would enter every arc of the model. Port
# budgets count from the built tree.
set in [open $sdc_file]
set text [read $in]
close $in
if {![regexp {if \{!\[info exists ::timing_views\] \|\| !\$::timing_views\}} $text]} {
  error "[file tail $sdc_file] has no guard on ::timing_views around set_driving_cell"
}
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $top_dir/final.spef

write_timing_model -library_name evora_apg_$corner $out_file
report_checks -path_delay min_max -digits 1 > [file rootname $out_file].rpt
