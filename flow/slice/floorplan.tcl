# Slice floorplan: outline, rows, tracks, SRAM columns, taps, power grid and pins

source [file dirname [info script]]/../common/layout.tcl
load_netlist $::env(NETLIST)
set block [ord::get_db_block]

# outline
# The slice is drawn as the north slice: the PHY edge is the top (y max) and
# the spine edge the bottom (y 0). The height is set by the standing 256x128
# memories (84 um), with a band of rows under the microcode banks. The width
# gives 62 % utilization at placement: the netlist's cell area grows by scan
# cells, port buffers, electrical repair and setup repair (+19 % on the
# placed slice), and the taps take about 0.5 % of the core.
set die_height 90.720
set core_x 0.432
set core_y 0.540
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set growth 1.19
set core_area [expr {($cell_area * $growth + $macro_area) / (0.62 - 0.005)}]
set core_height [expr {$die_height - 2 * $core_y}]
set grid 0.432
set die_width [expr {ceil(($core_area / $core_height + 2 * $core_x) / $grid) * $grid}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.0f um2 at 62 %%: die %.3f x %.3f um" \
  $cell_area $macro_area $core_area $die_width $die_height]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
set core_top [expr {$die_height - $core_y}]
set core_right [expr {$die_width - $core_x}]

# tracks
# M2 carries seven tracks in each 270 nm row, on the cell pin grid.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
set_wire_values

# SRAM placement
# Every memory pin is on its west edge, on M4. A FinFET memory can't be
# turned by 90 degrees, so only R0, MX, MY and R180 are used: R0 and MX face
# the pins west, MY and R180 east. The lower left corner is snapped so that
# the pins sit on M4 tracks.
proc place_sram {inst x y orient} {
  global core_y core_top
  set master [$inst getMaster]
  set height [um [$master getHeight]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} break
  }
  set box [[lindex [$mterm getMPins] 0] getBBox]
  set pin_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  if {$orient in {MX R180}} {
    set pin_y [expr {$height - $pin_y}]
  }
  set pitch 0.048
  set y [expr {round(($y + $pin_y - 0.012) / $pitch) * $pitch - $pin_y + 0.012}]
  if {$y < $core_y} {
    set y [expr {$y + $pitch}]
  } elseif {$y + $height > $core_top} {
    set y [expr {$y - $pitch}]
  }
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

proc expect_count {list count what} {
  if {[llength $list] != $count} {
    error "floorplan: expected $count $what, found [llength $list]"
  }
}

proc width_of {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [um [[$inst getMaster] getHeight]]
}

set microcode [find_insts fakeram_256x128 *seq*]
set fail_buffer [find_insts fakeram_256x128 *flog*]
set vector_memory [find_insts fakeram_256x64 *vmem*]
set delay_line [find_insts fakeregfile_32x46 *cmp*]
expect_count $microcode 2 "microcode banks (fakeram_256x128 in the sequencer)"
expect_count $fail_buffer 1 "fail buffer (fakeram_256x128 in the fail logger)"
expect_count $vector_memory 1 "vector memory (fakeram_256x64)"
expect_count $delay_line 2 "delay-line register files (fakeregfile_32x46 in the comparator)"
set halo 2.0

# Microcode banks: both read every cycle and one mux level after them picks
# the bank, so they stand as a mirrored pair with the sequencer between their
# pin edges, at the centre of the slice above the pclk pin. Both are flipped
# so that their read data leaves at the PHY end, where the instruction is
# used, and their address and clock pins sit low, near pclk, with a band of
# rows below them for hold buffers.
set sequencer_width 16.0
set bank [lindex $microcode 0]
set bank_y [expr {$core_top - [height_of $bank]}]
set bank0_x [expr {$die_width / 2 - $sequencer_width / 2 - [width_of $bank]}]
set bank1_x [expr {$die_width / 2 + $sequencer_width / 2}]
place_sram [lindex $microcode 0] $bank0_x $bank_y R180
place_sram [lindex $microcode 1] $bank1_x $bank_y MX

# Fail buffer: at the west edge, pins east; its read data leaves low, near the
# fail_* pins on the spine edge.
place_sram $fail_buffer $core_x $core_y MY

# Delay line: a column against the back of bank 0 at the PHY end, pins west
# into the comparator, which sits between it and the fail buffer under the
# PHY read-data pins.
set line_y $core_top
foreach inst $delay_line {
  set line_y [expr {$line_y - [height_of $inst]}]
  place_sram $inst [expr {$bank0_x - $halo - [width_of $inst]}] $line_y R0
  set line_y [expr {$line_y - 1.0}]
}

# Vector memory: the north-east corner, pins west toward the formatter and
# the PHY output pins.
place_sram $vector_memory [expr {$core_right - [width_of $vector_memory]}] \
  [expr {$core_top - [height_of $vector_memory]}] R0

# Hold room: the SRAM inputs need about 50 ps of hold at every corner, so a
# strip along each pin edge is kept for the buffers that repair puts in
# (a soft blockage: global placement leaves it empty, later steps may use it).
foreach inst [concat $microcode $fail_buffer $vector_memory $delay_line] {
  set box [$inst getBBox]
  set strip 4.0
  if {[$inst getOrient] in {R0 MX}} {
    set x1 [expr {[um [$box xMin]] - $halo - $strip}]
    set x2 [expr {[um [$box xMin]] - $halo}]
  } else {
    set x1 [expr {[um [$box xMax]] + $halo}]
    set x2 [expr {[um [$box xMax]] + $halo + $strip}]
  }
  set blockage [odb::dbBlockage_create $block [dbu $x1] [$box yMin] [dbu $x2] [$box yMax]]
  $blockage setSoft
}

# taps
# Cells must lie within 30 um of a tap along both wells; taps every 25 um in
# a checkerboard, and at each row end.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

source [file dirname [info script]]/pdn.tcl

# pins
# M5, the vertical layer under the supply pins, on tracks clear of the M5
# straps. The spine edge holds, west to east: the fail stream beside the fail
# buffer, the scan and test pins, pclk at the centre, reset and control, then
# the register bus. The PHY edge holds the read-data inputs over the
# comparator, the forwarded clock phy_clk at the centre, between the two
# microcode banks, and the outputs over the formatter. The south slice is this
# layout mirrored about the x axis (MX), which keeps every x position, so the
# spine sees one pin order from both.
set strap_spans {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      lappend strap_spans [list [um [$wire xMin]] [um [$wire xMax]]]
    }
  }
}

proc clear_of_straps {x} {
  global strap_spans
  foreach span $strap_spans {
    if {$x > [lindex $span 0] - 0.060 && $x < [lindex $span 1] + 0.060} {
      return 0
    }
  }
  return 1
}

# Pins spread evenly over [from, to] in the order given; each takes the next
# free M5 track, so the order holds.
proc place_pin_row {pins from to edge} {
  global die_height
  if {[llength $pins] == 0} return
  set pitch 0.048
  set offset 0.012
  set step [expr {($to - $from) / [llength $pins]}]
  set last -1.0
  set length 0.384
  if {$edge eq "bottom"} {
    set y [expr {$length / 2}]
  } else {
    set y [expr {$die_height - $length / 2}]
  }
  set index 0
  foreach pin $pins {
    set x [expr {$from + ($index + 0.5) * $step}]
    set track [expr {ceil(($x - $offset) / $pitch)}]
    set x [expr {$offset + $track * $pitch}]
    while {$x <= $last + $pitch / 2 || ![clear_of_straps $x]} {
      set x [expr {$x + $pitch}]
    }
    if {$x > $to + $pitch} {
      error "floorplan: pins of the $edge edge overrun x = $to"
    }
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size [list 0.024 $length]
    set last $x
    incr index
  }
}

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $found} {
        lappend names $name
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

set spine_west [ports_matching {fail_* scan_* test_mode}]
set spine_east [ports_matching {rst_n ctl_* cfg_*}]
set phy_in {}
set phy_out {}
foreach name [ports_matching {phy_*}] {
  if {$name eq "phy_clk"} continue
  if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
    lappend phy_in $name
  } else {
    lappend phy_out $name
  }
}
set placed [concat pclk phy_clk $spine_west $spine_east $phy_in $phy_out]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "floorplan: port [$bterm getName] belongs to no pin group"
  }
}

# Each row of pins keeps clear of the macros at its edge, so that every pin
# register can sit right under its pin.
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set centre [expr {$die_width / 2}]
set end_margin 2.0
set fail_west [expr {[lindex [box_um $fail_buffer] 2] + $halo}]
set line_west [expr {[lindex [box_um [lindex $delay_line 0]] 0] - $halo}]
set bank1_east [expr {[lindex [box_um [lindex $microcode 1]] 2] + $halo}]
set vector_west [expr {[lindex [box_um $vector_memory] 0] - $halo}]
place_pin_row {pclk} [expr {$centre - 0.048}] [expr {$centre + 0.048}] bottom
place_pin_row $spine_west $fail_west [expr {$centre - 1.0}] bottom
place_pin_row $spine_east [expr {$centre + 1.0}] [expr {$die_width - $end_margin}] bottom
place_pin_row $phy_in $end_margin $line_west top
place_pin_row {phy_clk} [expr {$centre - 0.048}] [expr {$centre + 0.048}] top
place_pin_row $phy_out $bank1_east $vector_west top

save_checkpoint 1_floorplan
source [file dirname [info script]]/report.tcl
report_floorplan $build_dir/1_floorplan.rpt
