# Layout picture of a stage's DEF (openroad with QT_QPA_PLATFORM=offscreen)
# Inputs: DEF_FILE, IMAGE_FILE

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros over the grid's straps, without the supply nets
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
