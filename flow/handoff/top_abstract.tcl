# Abstract LEF of the routed top, for the chip that places the block

source [file dirname [info script]]/../common/platform.tcl
set top_dir $::env(TOP_DIR)
set slice_dir $::env(SLICE_DIR)
set out_file $::env(OUT_FILE)
set project_dir [file normalize [file dirname [info script]]/../..]

read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $project_dir/views/apg_pll.lef $slice_dir/apg_slice.lef]] {
  read_lef -library $lef
}
read_db $top_dir/8_eco.odb

# Each layer in use is blocked over the whole block; the pins stay open.
write_abstract_lef -bloat_occupied_layers $out_file
