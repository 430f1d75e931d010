# Trial views of the slice (abstract and one corner's timing model) from its routed database
# Inputs: SLICE_DIR (the slice's build folder), OUT_DIR, CORNER (slow or fast), SDC_FILE, THREADS

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl
set_thread_count $::env(THREADS)
set slice_dir $::env(SLICE_DIR)
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
file mkdir $out_dir

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $slice_dir/7_route.odb

# The views are written without the driving cell, whose delay would enter
# every arc of the model.
set ::timing_views 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $slice_dir/7_route.spef

set code [dict get {slow ss fast ff typical tt} $corner]
write_timing_model -library_name apg_slice_$code -cell_name apg_slice $out_dir/apg_slice_$code.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/apg_slice.lef
}
