# Writes a copy of the routed top with every other VDD strap on M8 taken out,
# with the vias onto them: a top grid that differs from the built one only
# there, for the test that the flat IR check follows a change of the top's
# grid (tests/test_ir_flat.py).
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set net [$block findNet VDD]
set straps {}
foreach swire [$net getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
      lappend straps [list $wire [$wire yMin]]
    }
  }
}
set removed {}
set index 0
foreach strap [lsort -integer -index 1 $straps] {
  if {[incr index] % 2 == 0} {
    set wire [lindex $strap 0]
    lappend removed [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    odb::dbSBox_destroy $wire
  }
}
set doomed {}
foreach swire [$net getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia]} continue
    set via [$wire getBlockVia]
    if {$via eq "NULL" || $via eq ""} {
      set via [$wire getTechVia]
    }
    if {[[$via getBottomLayer] getName] ne "M8" && [[$via getTopLayer] getName] ne "M8"} continue
    set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
    set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
    foreach box $removed {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend doomed $wire
        break
      }
    }
  }
}
foreach wire $doomed {
  odb::dbSBox_destroy $wire
}
puts "thin_m8: [llength $removed] of [llength $straps] VDD M8 straps and [llength $doomed] vias taken out"
write_db $::env(OUT_DB)
