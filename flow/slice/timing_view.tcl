# Timing view of the routed slice at one corner (CORNER = ss, tt or ff)

source [file dirname [info script]]/../common/layout.tcl
set corner $::env(CORNER)
set library [dict get {ss slow tt typical ff fast} $corner]

# One corner alone in the session: with several loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top.
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
foreach lib [concat [cell_libs $library] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/7_route.odb

# The constraints without a driving cell, whose delay would enter every arc
# of the view; port budgets count from the built tree.
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
report_checks -path_delay min_max -digits 1 > $build_dir/9_view_$corner.rpt
