# Abstract LEF of the routed slice for the top level

source [file dirname [info script]]/../common/layout.tcl
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
read_db $build_dir/7_route.odb

# Each layer in use is blocked over the whole slice, so the top routes over
# it on M7 alone; the signal pins on M5 and the supply pins on M6 stay open.
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
