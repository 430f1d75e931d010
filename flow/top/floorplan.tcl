# Top floorplan: outline, slice columns, PLL and keep-out, spine regions, taps, power grid and pins
#
# The slices stand in four columns centred on the PLL, the north copy of each
# pair as drawn (R0) and the south copy mirrored (MX), so both have their PHY
# edge at the die edge and their spine edge on the spine. The PLL sits at
# mid-spine, in line with the channel between columns 1 and 2.

source [file dirname [info script]]/session.tcl
load_top_netlist $::env(NETLIST)
set block [ord::get_db_block]
set db [ord::get_db]

# slice copies, by the index of gen_slice
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "apg_slice"} continue
  if {![regexp {gen_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: slice instance [$inst getName] has no gen_slice index"
  }
  dict set slices $index $inst
}
set slice_count [dict size $slices]
if {$slice_count != 4 && $slice_count != 8} {
  error "floorplan: found $slice_count slices, expected 4 or 8"
}
set columns [expr {$slice_count / 2}]
set slice_master [$db findMaster apg_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

set pll [$block findInst u_pll]
if {$pll eq "NULL"} {
  error "floorplan: no PLL instance u_pll"
}

# outline
# Heights in rows of 0.270 um. The spine is 185 rows (49.95 um): the PLL's
# 30 um, an 8 um keep-out above and below it and 2 um to each slice row.
# Between each slice and the die edge a band of 16 rows (4.32 um) takes the
# wires of the PHY ports and any buffer that repair puts on them. The width
# is 4.5 times the height, on the 0.432 um grid that fits both the sites
# (0.054) and the M5 tracks (0.048).
set grid_x 0.432
set spine_height [expr {185 * $row_height}]
set port_band [expr {16 * $row_height}]
set die_height [expr {2 * ($slice_height + $port_band) + $spine_height}]
set die_width [snap [expr {4.5 * $die_height}] $grid_x]
# The rows stop two rows short of the north and south edges, so that the
# grid's M5 straps end short of the PHY pins there, as they do in the slice.
set core_y 0.540
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_y $die_width [expr {$die_height - $core_y}]]

# tracks
# M2 carries seven tracks in each 270 nm row, on the cell pin grid; M1 to M6
# as in the slice, so that its pins meet the top's tracks.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
set_top_wire_values

# slice columns
# A channel of about 10 um between columns (at most 12), rounded up so that
# every column starts on the 0.432 um grid. The columns are centred, so the
# middle channel lies at mid-die.
set column_pitch [expr {ceil(($slice_width + 10.0) / $grid_x - 1e-6) * $grid_x}]
set channel [expr {$column_pitch - $slice_width}]
if {$channel > 12.0} {
  error "floorplan: channel of [format %.3f $channel] um between slice columns, over 12"
}
set array_width [expr {$columns * $slice_width + ($columns - 1) * $channel}]
set array_x [snap [expr {($die_width - $array_width) / 2}] $grid_x]
set south_y $port_band
set north_y [expr {$die_height - $port_band - $slice_height}]
set spine_y [expr {$south_y + $slice_height}]
set spine_top [expr {$spine_y + $spine_height}]

set column_x {}
for {set pair 0} {$pair < $columns} {incr pair} {
  set x [expr {$array_x + $pair * $column_pitch}]
  lappend column_x $x
  set north [dict get $slices [expr {2 * $pair}]]
  set south [dict get $slices [expr {2 * $pair + 1}]]
  place_macro -macro_name [$north getName] -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name [$south getName] -location [list $x $south_y] -orientation MX -exact
  $north setPlacementStatus LOCKED
  $south setPlacementStatus LOCKED
}

# The channels between columns are plain: routing only, no cells.
for {set pair 1} {$pair < $columns} {incr pair} {
  set x [lindex $column_x $pair]
  create_blockage -region [list [expr {$x - $channel}] $south_y $x $spine_y]
  create_blockage -region [list [expr {$x - $channel}] $spine_top $x [expr {$north_y + $slice_height}]]
}

# PLL
# At mid-spine, centred on the middle channel, pins west. Its bottom edge is
# on the 0.048 um grid so that its M4 pins meet the M4 tracks. The 8 um
# keep-out is a hard placement blockage; the PLL's own obstructions keep
# signal routing off it.
set pll_width [um [[$pll getMaster] getWidth]]
set pll_height [um [[$pll getMaster] getHeight]]
set keep_out 8.0
set pll_x [snap [expr {$die_width / 2 - $pll_width / 2}] $grid_x]
set pll_y [snap [expr {$spine_y + ($spine_height - $pll_height) / 2}] 0.048]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus LOCKED
set keep_out_box [list [expr {$pll_x - $keep_out}] [expr {$pll_y - $keep_out}] \
  [expr {$pll_x + $pll_width + $keep_out}] [expr {$pll_y + $pll_height + $keep_out}]]
create_blockage -region $keep_out_box -inst [$pll getName]
if {[lindex $keep_out_box 1] < $spine_y || [lindex $keep_out_box 3] > $spine_top} {
  error "floorplan: the PLL keep-out leaves the spine"
}

# rows
# The hard blockages (the PLL keep-out, the channels) hold no cells, so the
# rows are cut there, and no tap or row end is left inside them.
set site_dbu [dbu $site_width]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    set parts [list [list [$box xMin] [expr {[$box xMin] + ([$area xMin] - [$box xMin]) / $site_dbu * $site_dbu}]] \
      [list [expr {[$box xMax] - ([$box xMax] - [$area xMax]) / $site_dbu * $site_dbu}] [$box xMax]]]
    odb::dbRow_destroy $row
    set index 0
    foreach part $parts {
      lassign $part x1 x2
      set sites [expr {($x2 - $x1) / $site_dbu}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$index $site $x1 $y $orient HORIZONTAL $sites $site_dbu
      }
      incr index
    }
  }
}

# taps
# Cells must lie within 30 um of a tap along both wells; taps every 25 um in
# a checkerboard, and at each row end.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2.0 -halo_width_y 2.0

# pclk root
# CLKOUT may drive 15 fF, so the test-clock mux stands just west of the
# keep-out, level with CLKOUT, with its select inverter beside it; each
# takes the first free sites going west.
set clkout_pin [lindex [[[$pll getMaster] findMTerm CLKOUT] getMPins] 0]
set clkout_y [expr {$pll_y + [um [[$clkout_pin getBBox] yMin]]}]
set mux [$block findInst u_clk.u_pclk_mux.u_mux]
set mux_inverter [$block findInst u_clk.u_pclk_mux.u_sel_inv]
if {$mux eq "NULL" || $mux_inverter eq "NULL"} {
  error "floorplan: the pclk mux cells u_clk.u_pclk_mux.u_mux and u_sel_inv are missing"
}
set mux_y [snap $clkout_y $row_height]
set mux_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set west_edge [dbu [expr {[lindex $keep_out_box 0] - 1.0}]]
  if {[$box yMin] == [dbu $mux_y] && [$box xMin] < $west_edge && [$box xMax] > $west_edge} {
    set mux_row $row
  }
}
if {$mux_row eq ""} {
  error "floorplan: no row at y = $mux_y west of the PLL keep-out"
}

proc free_x {east width y} {
  global site_width row_height
  set x [snap [expr {$east - $width}] $site_width]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    lassign [box_um $inst] x1 y1 x2 y2
    if {$y1 > $y + 0.01 || $y2 < $y + $row_height - 0.01} continue
    if {$x2 > $x + 0.001 && $x1 < $x + $width - 0.001} {
      return [free_x $x1 $width $y]
    }
  }
  return $x
}

set mux_x [free_x [expr {[lindex $keep_out_box 0] - 0.5}] [um [[$mux getMaster] getWidth]] $mux_y]
foreach inst [list $mux $mux_inverter] {
  if {$inst eq $mux_inverter} {
    set x [free_x [expr {$mux_x - $site_width}] [um [[$inst getMaster] getWidth]] $mux_y]
  } else {
    set x $mux_x
  }
  $inst setOrient [$mux_row getOrient]
  $inst setLocation [dbu $x] [dbu $mux_y]
  $inst setPlacementStatus LOCKED
}
set inverter_x [um [lindex [$mux_inverter getLocation] 0]]

# spine regions
# The spine's registers are kept where their data flows: each column's
# registers (gen_col[c] of the download, start, reset and fail-merge units)
# in the spine under column c, the PLL interface beside the PLL's west pins,
# and the rest (AXI4-Lite slave, crossings, reset synchronizers, fail-link
# output stage, the head of the download bus) at the west end behind the
# ports, with the fail link's gap register slice midway between the west end
# and column 0. A region takes its registers only and keeps all other cells out, so
# the spine regions cover the middle half of the spine's height, and the
# quarters above and below them take the logic and the repair buffers
# between the registers and the slices' pins.
set west_depth 24.0
# The west end's port regions (below, once the pins stand) take the first
# port_depth of the edge; the rest of the west end keeps a strip east of them.
set port_depth 16.2
set interface_width 16.0
set band_y1 [expr {$spine_y + $spine_height / 4}]
set band_y2 [expr {$spine_top - $spine_height / 4}]
set interface_x2 [expr {$inverter_x - 1.0}]
set interface_x1 [expr {$interface_x2 - $interface_width}]
set gap_width 16.0
set gap_x1 [snap [expr {($west_depth + $array_x - $gap_width) / 2}] $grid_x]
set region_boxes [dict create \
  west [list $port_depth 0 [expr {$port_depth + $west_depth}] $die_height] \
  fail_gap [list $gap_x1 $band_y1 [expr {$gap_x1 + $gap_width}] $band_y2] \
  pll_interface [list $interface_x1 $band_y1 $interface_x2 $band_y2]]
for {set pair 0} {$pair < $columns} {incr pair} {
  set x1 [lindex $column_x $pair]
  set x2 [expr {$x1 + $slice_width}]
  if {$x1 < $interface_x1 && $x2 > $interface_x1} {
    set x2 [expr {$interface_x1 - 2.0}]
  }
  if {$x1 < [lindex $keep_out_box 2] && $x2 > [lindex $keep_out_box 2]} {
    set x1 [lindex $keep_out_box 2]
  }
  dict set region_boxes column$pair [list $x1 $band_y1 $x2 $band_y2]
}

proc spine_region {name} {
  if {[regexp {^(u_fmerge\.u_out|u_rst\.u_ready_sync)\.} $name]} {
    return west_fail
  }
  if {[regexp {^u_axil\.} $name]
      && [clock_root [[[ord::get_db_block] findInst $name] findITerm CLK]] eq "u_clk.u_aclk_mux.u_mux/Y"} {
    return west_axil
  }
  if {[regexp {^u_pllif\.} $name]} {
    return pll_interface
  }
  if {[regexp {^u_(dist|fmerge|start|rst)\.gen_col\\?\[(\d+)\\?\]\.} $name -> unit column]} {
    return column$column
  }
  # The gap register slice's skid flag is its ready to column 0's node, which
  # grants column 0's slices their fail_ready in the same cycle; from the
  # gap, about 125 um west, that ready reached the slices 567 ps after their
  # mean clock, the latest of all. It stands in column 0 instead, and its
  # other loads in the gap take a whole cycle.
  if {[regexp {^u_fmerge\.u_gap\.skid_valid_q} $name]} {
    return column0
  }
  if {[regexp {^u_fmerge\.u_gap\.} $name]} {
    return fail_gap
  }
  if {[regexp {^u_clk\.u_pclk_mux\.} $name]} {
    return ""
  }
  if {[regexp {^u_(axil|dist|fmerge|start|rst|clk)\.} $name]} {
    return west
  }
  return ""
}

set groups [dict create]
dict for {name box} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  dict set groups $name [odb::dbGroup_create $region $name]
}
set members [dict create]
set port_members [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [spine_region [$inst getName]]
  if {$name eq ""} continue
  if {[string match west_* $name] && $name ne "west"} {
    dict lappend port_members $name $inst
    continue
  }
  [dict get $groups $name] addInst $inst
  dict incr members $name
}
dict for {name group} $groups {
  if {![dict exists $members $name]} {
    error "floorplan: no register found for the spine region $name"
  }
}

source [file dirname [info script]]/pdn.tcl

# pins
# PHY ports on M5 at the die edge, each right over the slice pin that it
# serves. Every other port on M4 at the west edge.
set pin_length 0.384
set phy_placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match phy_* $name]} continue
  set slice_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "apg_slice"} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin eq ""} {
    error "floorplan: port $name reaches no slice pin"
  }
  set box [$slice_pin getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  if {[um [$box yMin]] > $die_height / 2} {
    set y [expr {$die_height - $pin_length / 2}]
  } else {
    set y [expr {$pin_length / 2}]
  }
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length]
  lappend phy_placed $name
}

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern $name] && $name ni $found} {
        lappend names $name
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

set scan [ports_matching {scan_in* scan_out*}]
set half [expr {[llength $scan] / 2}]
set core [ports_matching {s_axi_* aclk tclk rst_n test_mode scan_en refclk pclk_out fail_*}]
set west [concat $scan $core]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name ni $west && $name ni $phy_placed} {
    error "floorplan: port $name belongs to no pin group"
  }
}

# Pins spread evenly from y_top down to y_bottom in the order given, each on
# the next free M4 track below the last.
proc place_west_pins {names y_top y_bottom} {
  global pin_length
  set pitch 0.048
  set offset 0.012
  set step [expr {($y_top - $y_bottom) / [llength $names]}]
  set last -1.0
  set index 0
  foreach name $names {
    set y [expr {$y_top - ($index + 0.5) * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    if {$last >= 0 && $y >= $last - $pitch / 2} {
      set y [expr {$last - $pitch}]
    }
    place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $y] \
      -pin_size [list $pin_length 0.024]
    set last $y
    incr index
  }
}

# The AXI4-Lite, clock, reset, test and fail-link pins are packed on every
# fourth M4 track level with the spine, so that the west end's registers
# gather behind them; the scan chains take the rest of the edge, half above
# and half below.
set margin 2.0
set core_span [expr {[llength $core] * 0.192}]
set core_top [expr {$die_height / 2 + $core_span / 2}]
set core_bottom [expr {$die_height / 2 - $core_span / 2}]
place_west_pins [lrange $scan 0 [expr {$half - 1}]] [expr {$die_height - $margin}] [expr {$core_top + 1.0}]
place_west_pins $core $core_top $core_bottom
place_west_pins [lrange $scan $half end] [expr {$core_bottom - 1.0}] $margin

# west-end port regions
# The fail link's output stage (u_fmerge.u_out, and the ready synchronizer
# that gates fail_valid) and the AXI4-Lite slave's aclk registers, the aclk
# halves of its two crossing FIFOs among them, stand right behind their own
# pins: each region spans its pins along the edge and 4 um more each way,
# split midway between the two pin groups, and port_depth into the die.
# Without them these registers shared the west strip with the rest of the west
# end, spread over the die's height, and the fail link's registers stood
# 17 to 23 um from the edge with their port buffers beside them, each
# output driving a 24 um wire to its pin.
proc pin_span {pattern} {
  set y1 ""
  set y2 ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    set lo [um [$box yMin]]
    set hi [um [$box yMax]]
    set y1 [expr {$y1 eq "" ? $lo : min($y1, $lo)}]
    set y2 [expr {$y2 eq "" ? $hi : max($y2, $hi)}]
  }
  if {$y1 eq ""} {
    error "floorplan: no port matches $pattern"
  }
  return [list $y1 $y2]
}
# The logic that serves only a region's registers and pins goes with them:
# each cell whose every load is one of the group's registers or cells, or
# one of its pins, found from the registers' inputs backwards until no more
# join. Without it the fail link's next-state logic stood 25 um east of its
# registers, half way to the gap registers that feed it.
proc exclusive_cone {registers pin_pattern} {
  set members [dict create]
  foreach inst $registers {
    dict set members [$inst getName] 1
  }
  set queue $registers
  set cone {}
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set candidates {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend candidates [$driver getInst]
        }
      }
    }
    # The output pins of the registers take their loads forwards too: an
    # inverter or gate that drives only the region's pins joins.
    if {[[$inst getMaster] isSequential]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend candidates [$load getInst]
          }
        }
      }
    }
    foreach candidate $candidates {
      set master [$candidate getMaster]
      if {[dict exists $members [$candidate getName]]} continue
      if {[$master isSequential] || [$master getType] ne "CORE" || [$candidate getGroup] ne "NULL"} continue
      if {[$candidate isFixed]} continue
      set own 1
      foreach iterm [$candidate getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
          if {![string match $pin_pattern [$bterm getName]]} {
            set own 0
          }
        }
        foreach load [$net getITerms] {
          if {$load ne $iterm && ![dict exists $members [[$load getInst] getName]]} {
            set own 0
          }
        }
      }
      if {$own} {
        dict set members [$candidate getName] 1
        lappend cone $candidate
        lappend queue $candidate
      }
    }
  }
  return $cone
}

lassign [pin_span fail_*] fail_y1 fail_y2
lassign [pin_span s_axi_*] axil_y1 axil_y2
if {$fail_y2 >= $axil_y1} {
  error "floorplan: the fail link's pins are not all below the AXI4-Lite pins"
}
set split_y [snap [expr {($fail_y2 + $axil_y1) / 2}] $row_height]
dict set region_boxes west_fail [list 0 [snap [expr {$fail_y1 - 4.0}] $row_height] $port_depth $split_y]
dict set region_boxes west_axil [list 0 $split_y $port_depth [snap [expr {$axil_y2 + 4.0 + $row_height}] $row_height]]
set cone_cells [dict create]
set region_fill [dict create]
foreach name {west_fail west_axil} {
  if {![dict exists $port_members $name]} {
    error "floorplan: no register found for the port region $name"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [dict get $region_boxes $name] x1 y1 x2 y2
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set registers [dict get $port_members $name]
  set cone [exclusive_cone $registers [dict get {west_fail fail_* west_axil s_axi_*} $name]]
  set area 0.0
  foreach inst [concat $registers $cone] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  dict set members $name [llength $registers]
  dict set cone_cells $name [llength $cone]
  set fill [expr {$area / (($x2 - $x1) * ($y2 - $y1))}]
  dict set region_fill $name $fill
  # Global placement packs to 0.6; repair and hold buffers come on top.
  if {$fill > 0.45} {
    error [format "floorplan: the port region %s is %.0f%% full of its own cells" $name [expr {100 * $fill}]]
  }
}

save_top_checkpoint 1_floorplan

# figures
set report [open $build_dir/1_floorplan.rpt w]
puts $report [format "die                 %9.3f x %.3f um (%.3f : 1)" $die_width $die_height \
  [expr {$die_width / $die_height}]]
puts $report [format "slice               %9.3f x %.3f um, %d copies in %d columns" $slice_width \
  $slice_height $slice_count $columns]
puts $report [format "slice array         %9.3f um wide, from x = %.3f" $array_width $array_x]
puts $report [format "channel             %9.3f um between columns" $channel]
puts $report [format "spine               %9.3f um high, from y = %.3f" $spine_height $spine_y]
puts $report [format "port bands          %9.3f um at the north and south edges" $port_band]
puts $report [format "PLL                 at (%.3f, %.3f), keep-out %.1f um to (%.3f %.3f %.3f %.3f)" \
  $pll_x $pll_y $keep_out {*}$keep_out_box]
puts $report [format "pclk mux            at (%.3f, %.3f)" $mux_x $mux_y]
dict for {name box} $region_boxes {
  puts -nonewline $report [format "region %-13s (%.3f %.3f %.3f %.3f), %d registers" $name {*}$box \
    [dict get $members $name]]
  if {[dict exists $cone_cells $name]} {
    puts -nonewline $report [format " and %d cells of their logic, %.0f%% full" [dict get $cone_cells $name] \
      [expr {100 * [dict get $region_fill $name]}]]
  }
  puts $report ""
}
close $report
