# Layout picture of a top stage's DEF (openroad with QT_QPA_PLATFORM=offscreen)
# Inputs: DEF_FILE, IMAGE_FILE, SLICE_DIR; AREA (x1 y1 x2 y2 in um) for a detail, SUPPLIES = 1 to show the grid

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $flow_dir/../views/apg_pll.lef $::env(SLICE_DIR)/apg_slice.lef]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set supplies [expr {[info exists ::env(SUPPLIES)] && $::env(SUPPLIES)}]
set options [list -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 2400}] \
  -display_option [list Nets/Power $supplies] \
  -display_option [list Nets/Ground $supplies]]
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}
save_image {*}$options $::env(IMAGE_FILE)
