# Slice power grid: M1/M2 rails, M5/M6 straps, supply pins on M6, M5 straps over the SRAMs

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid
# The top reaches the slice from M7, so the M6 straps are the supply pins.
# The M5 pitch keeps each row within 2.7 um of a strap, and the straps cover
# about 6 % of the M5 tracks.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.500
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 1.500
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grids
# The memories bring their supplies as M4 rails across the whole macro, and
# the core straps alone gave each rail of a register file a single via. So
# every memory gets M5 straps of its own, with a via on each rail they cross
# and vias up to each M6 pin above. A register file draws nearly what a
# 256x128 bank does, through 11 rails a net instead of 110, so its straps are
# the densest. Over the large memories about 40 % of the M5 tracks stay free
# for the signals that cross them. The first strap lies 0.4 um inside the
# outline, clear of the pins.
# The straps are 0.216 um wide, the width that the kit's wide power via to M4
# takes, with one bar cut a rail: otherwise pdngen stacks two bars 58 nm apart
# in the 96 nm rail, closer than that via rule's own 96 nm pitch.
# The halo stays under the 0.96 um gap between the two stacked register
# files: pdngen drops macro straps inside a neighbour's halo, and at 2 um
# each file lost the vias on its rail nearest the other.
set sram_grids [list \
  register_file fakeregfile_32x46 0.864 \
  memory {fakeram_256x128 fakeram_256x64} 1.152]
foreach {grid cells pitch} $sram_grids {
  define_pdn_grid -name $grid -voltage_domains Core -macro -cells $cells \
    -orient {R0 R180 MX MY} -halo 0.4
  add_pdn_stripe -grid $grid -layer M5 -width 0.216 -spacing 0.072 -pitch $pitch -offset 0.400
  add_pdn_connect -grid $grid -layers {M4 M5} -max_rows 1
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

# SRAM rail vias, M4 part
# The memories' M4 supply rails are 96 nm tall, and pdngen fills the whole
# crossing of rail and strap, so each via to M5 drew a 216 x 96 nm M4 pad.
# The memories have no layout in the GDS, so these pads stand alone there, and
# an M4 height of an even multiple of the 24 nm minimum breaks the kit's rule
# M4.W.3. The cut's M4 enclosure across the rail is set to 24 nm instead of
# 36: the pad is 72 nm tall (three times the minimum) and lies inside the
# rail, and the cut, its 11 nm enclosure (V4.M4.EN.1) and the M5 side stay.
foreach via [[ord::get_db_block] getVias] {
  set rule [$via getViaGenerateRule]
  if {$rule eq "NULL" || [$rule getName] ne "M5_M4widePWR0p864"} continue
  set params [$via getViaParams]
  $params setYBottomEnclosure [ord::microns_to_dbu 0.024]
  $via setViaParams $params
  puts "pdn: [$via getName]: M4 pad 72 nm tall, inside the SRAM rail"
}

# supply pins in segments
# The top's sign-off takes the slice as one load, put in at the middle of
# each of its supply pin shapes. On whole-width M6 pins that puts each pin's
# share of the slice's current at one point, which the top reaches only over
# the thin M6 from its nearest M7 strap. So each M6 pin is cut into segments
# 5.4 um long, each centred on one of the top's M7 straps of its net. The
# top's M7 straps stand 5.4 um apart a net, VDD at 3.9 um and VSS at 1.2 um
# from the slice's west edge (flow/top/pdn.tcl places them so); that phase
# keeps them clear of the pins' ends and puts a strap of each net across
# every SRAM. A pin is cut at the other net's strap positions, 0.192 um wide,
# moved clear of the M5 vias below it, and not within 3 um of its ends. A cut
# is made only where the segments on both sides keep a via to a core M5
# strap (0.120 um wide), which joins them to the rest of the slice's grid:
# over an SRAM, whose own straps join nothing else, a pin stays whole.
set pin_segment {pitch 5.4 VDD 3.9 VSS 1.2 gap 0.192 end 3.0 margin 0.040 core_strap 0.120}
proc pin_gaps {net_name x_min x_max vias} {
  global pin_segment
  set pitch [dict get $pin_segment pitch]
  set other [dict get $pin_segment [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set half [expr {[dict get $pin_segment gap] / 2}]
  set margin [dict get $pin_segment margin]
  set end [dict get $pin_segment end]
  set gaps {}
  for {set g $other} {$g < $x_max} {set g [expr {$g + $pitch}]} {
    if {$g - $x_min < $end || $x_max - $g < $end} continue
    # nearest place within 1.5 um where the gap clears every via on the pin
    set placed ""
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15} {
      set c [expr {$g + 0.1 * $step}]
      set clear 1
      foreach via $vias {
        if {$c + $half + $margin > [lindex $via 0] && $c - $half - $margin < [lindex $via 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set placed $c
        break
      }
    }
    if {$placed eq ""} {
      error "pdn: no room for a $net_name pin gap near x = $g um"
    }
    lappend gaps $placed
  }
  return $gaps
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set segments 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  set pins {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        # via boxes on M6, by the pin row they sit in
        set via [$wire getBlockVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$wire getTechVia]
          set top [$via getTopLayer]
        } else {
          set top [$via getTopLayer]
        }
        if {$top ne $m6} continue
        lappend vias [list [um [$wire xMin]] [um [$wire xMax]] [$wire yMin] [$wire yMax]]
      } elseif {[$wire getTechLayer] eq $m6} {
        lappend pins [list $swire $wire [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$wire getWireShapeType]]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "pdn: no M6 $net_name pins to cut"
  }
  set boxes {}
  foreach pin $pins {
    lassign $pin swire wire x1 y1 x2 y2 shape
    set row {}
    foreach via $vias {
      if {[lindex $via 2] < $y2 && [lindex $via 3] > $y1} {
        lappend row $via
      }
    }
    set edges [list [um $x1]]
    set core_vias {}
    foreach via $row {
      if {abs([lindex $via 1] - [lindex $via 0] - [dict get $pin_segment core_strap]) < 0.001} {
        lappend core_vias [lindex $via 0]
      }
    }
    set start [um $x1]
    foreach g [pin_gaps $net_name [um $x1] [um $x2] $row] {
      set left 0
      set right 0
      foreach x $core_vias {
        if {$x > $start && $x < $g} { set left 1 }
      }
      set next [expr {$g + [dict get $pin_segment pitch]}]
      foreach x $core_vias {
        if {$x > $g && $x < min($next, [um $x2])} { set right 1 }
      }
      if {!$left || !$right} continue
      lappend edges [expr {$g - [dict get $pin_segment gap] / 2}] [expr {$g + [dict get $pin_segment gap] / 2}]
      set start $g
    }
    lappend edges [um $x2]
    odb::dbSBox_destroy $wire
    foreach {a b} $edges {
      set box [list [dbu $a] $y1 [dbu $b] $y2]
      odb::dbSBox_create $swire $m6 {*}$box $shape
      lappend boxes $box
      incr segments
    }
  }
  # the pin takes the segments in place of the whole straps
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin $m6 {*}$box
  }
  $bpin setPlacementStatus FIRM
}
puts "pdn: M6 supply pins cut into $segments segments"
