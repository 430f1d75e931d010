# Layout picture of a stage's DEF (openroad with QT_QPA_PLATFORM=offscreen)
# Inputs: DEF_FILE, IMAGE_FILE; writes IMAGE_FILE.marks, the spare groups to outline

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# spare-cell groups: the box of each group's cells (spare_<group>_<kind>_<n>),
# outlined on the picture by scripts/png_note.py; the picture shows the area
# that the marks file gives
proc write_spare_marks {path area} {
  set boxes [dict create]
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set new [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x1 y1 x2 y2
      set new [list [expr {min($x1, [lindex $new 0])}] [expr {min($y1, [lindex $new 1])}] \
        [expr {max($x2, [lindex $new 2])}] [expr {max($y2, [lindex $new 3])}]]
    }
    dict set boxes $group $new
  }
  if {[dict size $boxes] == 0} {
    error "picture: no spare cell in the layout"
  }
  set channel [open $path w]
  puts $channel "area [join $area { }]"
  dict for {group box} $boxes {
    puts $channel "mark $group [join [lmap value $box {expr {double($value) / $scale}}] { }]"
  }
  close $channel
}
set die [[ord::get_db_block] getDieArea]
# the die and a margin for the pins
set margin 2.0
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] sign {-1 -1 1 1} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron] + $sign * $margin}}]
write_spare_marks $::env(IMAGE_FILE).marks $area

# cells and macros over the grid's straps, without the supply nets
save_image -width 1200 -area $area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
