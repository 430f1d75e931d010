# Top power grid: M1/M2 rails, straps up to M7, M8/M9 mesh, bumps on M9 strips, the PLL's own VDDPLL and VSS bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
global_connect
set_voltage_domain -power VDD -ground VSS -secondary_power VDDPLL

# core grid
# Rails and M5/M6 straps as in the slice wherever there are rows; M7 straps
# run over everything and meet the slices' M6 supply pins; M8 and M9 carry
# power only. Each rail's M9 straps lie 40 um apart, under its bumps. M9 is
# at most 2 um wide in this kit, so a rail's strap is a group of three 1.6 um
# strips, 6.4 um apart, under the 16 um of a bump (the grid builder removed
# strips set closer, 3.2 um apart, as well). The sizes come from the
# calculation in the specification's Power section: M8 at 1.6 um every
# 5.4 um a net carries the current sideways from the bump columns, M7 at
# 0.544 um every 5.4 um a net carries it down to the slices' pins.
set m9_pitch 40.0
set m9_strips {-6.4 0.0 6.4}

# The M5 straps keep the slices' phase (their columns lie a whole number of
# 5.4 um pitches apart, and a slice's first strap pair starts 1.932 um from
# its west edge), so that the PHY pins, which the slice keeps clear of its
# own M5 straps, are clear of the top's in the port bands too.
set m5_phase 0.0
set m7_phase 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "apg_slice"} {
    set m5_phase [expr {fmod([um [lindex [$inst getLocation] 0]] + 1.932, 5.4)}]
    set m7_phase [expr {fmod([um [lindex [$inst getLocation] 0]] + 3.9, 5.4)}]
    break
  }
}
# The M7 straps keep the slices' pin segments (flow/slice/pdn.tcl): each
# slice's M6 pins are cut into segments centred 3.9 um + n x 5.4 um (VDD)
# and 1.2 um + n x 5.4 um (VSS) from its west edge, and sign-off puts a
# slice's load in at the middle of each segment, so a strap of the net
# stands over each segment's middle. The slices' x positions differ by
# 140.4 um, 26 strap pitches, so one phase serves all.
set m9_width 1.6
set m9_offset 10.0
define_pdn_grid -name core -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset $m5_phase -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 1.500 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.400 -offset $m7_phase -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.400 -offset 4.000 -nets {VDD VSS}
foreach strip $m9_strips {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset [expr {$m9_offset + $strip}] -nets {VDD VSS}
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default cuts break the via spacing rules above M6, so the
# connections there take a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# Their supply pins are the M6 straps of their own grid; the core grid's M7
# straps cross them.
define_pdn_grid -name slice -macro -cells apg_slice -voltage_domains Core -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# PLL
# Its VDDPLL and VSS pins are M8 stripes, and sign-off puts its load in at
# the middle of each. The core grid stops at the PLL on every layer, so no
# VDD strap crosses it. Over it stand two bumps of its own, 20 um apart on
# its middle row and the core bumps' columns: VDDPLL in the VDD column west of the
# PLL's middle, whose core VDD bumps touch the PLL and are left out, and VSS
# in the VSS column east of it. Each has three M9 strips down to the PLL's
# pins, the nearest 3.3 um (VDDPLL) and 3.9 um (VSS) from their middle. The
# VSS strips continue the core's VSS column across the PLL, which joins the
# PLL's ground to the core's. Strap offsets are centre lines.
set pll [[ord::get_db_block] findInst u_pll]
lassign [box_um $pll] pll_x1 pll_y1 pll_x2 pll_y2
set pad 16.0
set half [expr {$pad / 2}]
set pll_centre [expr {($pll_x2 - $pll_x1) / 2}]
set pll_middle [expr {$pll_x1 + $pll_centre}]
set vss_x [expr {$m9_offset + $m9_pitch / 2 + $m9_pitch * \
  round(($pll_middle + $m9_pitch / 4 - $m9_offset - $m9_pitch / 2) / $m9_pitch)}]
set vddpll_x [expr {$vss_x - $m9_pitch / 2}]
set strip_reach [expr {[lindex $m9_strips end] + $m9_width / 2}]
if {$vddpll_x - $strip_reach < $pll_x1 || $vss_x + $strip_reach > $pll_x2 || \
    $vddpll_x > $pll_middle || $vss_x < $pll_middle} {
  error "pdn: the PLL's VDDPLL and VSS columns ($vddpll_x, $vss_x um) don't fit over it"
}
set pll_bump_y [expr {($pll_y1 + $pll_y2) / 2}]
if {$pll_bump_y - $half < $pll_y1 || $pll_bump_y + $half > $pll_y2} {
  error "pdn: the PLL's bumps don't fit over it"
}
set strip_pitch [expr {[lindex $m9_strips 1] - [lindex $m9_strips 0]}]
define_pdn_grid -name pll -macro -instances {^u_pll$} -voltage_domains Core -grid_over_boundary
add_pdn_stripe -grid pll -layer M9 -width $m9_width -spacing [expr {$strip_pitch - $m9_width}] \
  -pitch $strip_pitch -number_of_straps [llength $m9_strips] \
  -offset [expr {$vddpll_x + [lindex $m9_strips 0] - $pll_x1}] -nets {VDDPLL}
add_pdn_stripe -grid pll -layer M9 -width $m9_width -spacing [expr {$strip_pitch - $m9_width}] \
  -pitch $strip_pitch -number_of_straps [llength $m9_strips] \
  -offset [expr {$vss_x + [lindex $m9_strips 0] - $pll_x1}] -nets {VSS}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

# The bumps are the supply pins of the top, so the grid makes no others.
# pdngen reports the PLL's ground as cut off until the M9 piece below joins it.
pdngen -dont_add_pins

# VSS over the PLL
# Each core strip of the VSS column ends at its last via on each side of the
# PLL; an M9 piece joins the two ends through the PLL's own VSS strap.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m9 [$tech findLayer M9]
set vss_swire [lindex [[$block findNet VSS] getSWires] 0]
foreach strip $m9_strips {
  set x [expr {$vss_x + $strip}]
  set below 0
  set above [[$block getDieArea] yMax]
  foreach swire [[$block findNet VSS] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} continue
      if {abs([um [expr {([$wire xMin] + [$wire xMax]) / 2}]] - $x) > 0.01} continue
      if {[$wire yMax] <= [dbu $pll_y1]} {
        set below [expr {max($below, [$wire yMax])}]
      } elseif {[$wire yMin] >= [dbu $pll_y2]} {
        set above [expr {min($above, [$wire yMin])}]
      }
    }
  }
  odb::dbSBox_create $vss_swire $m9 [dbu [expr {$x - $m9_width / 2}]] [expr {$below - [dbu 1.0]}] \
    [dbu [expr {$x + $m9_width / 2}]] [expr {$above + [dbu 1.0]}] STRIPE
}

# bumps
# Each bump covers 16 um of its net's M9 strips: VDD and VSS each on a 40 um
# grid, offset from each other by half a pitch in both directions, in rows
# 10 um + n x 20 um, so that each die edge has a row 10 um from it (VDD at
# the south edge, VSS at the north) and the other net's 20 um further in;
# and the PLL's two over it. Core bumps that would touch the PLL are left
# out. The strips under a bump are a supply pin of the top, drawn in full
# where a bump reaches past the strips' ends; M9's width limit leaves no room
# for a solid pad.
set die_width [um [[$block getDieArea] xMax]]
set die_height [um [[$block getDieArea] yMax]]
set bumps [dict create VDD {} VSS {} VDDPLL {}]
foreach net {VDD VSS} shift {0.0 0.5} {
  set x [expr {$m9_offset + $shift * $m9_pitch}]
  for {} {$x + $half <= $die_width} {set x [expr {$x + $m9_pitch}]} {
    set y [expr {$m9_pitch / 4 + $shift * $m9_pitch}]
    for {} {$y + $half <= $die_height} {set y [expr {$y + $m9_pitch}]} {
      if {$x + $half + 2.0 > $pll_x1 && $x - $half - 2.0 < $pll_x2 && \
          $y + $half + 2.0 > $pll_y1 && $y - $half - 2.0 < $pll_y2} continue
      dict lappend bumps $net [list $x $y]
    }
  }
}
dict lappend bumps VSS [list $vss_x $pll_bump_y]
dict lappend bumps VDDPLL [list $vddpll_x $pll_bump_y]
set strips [dict create VDD $m9_strips VSS $m9_strips VDDPLL $m9_strips]

dict for {net_name centres} $bumps {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach centre $centres {
    lassign $centre x y
    set pin [odb::dbBPin_create $bterm]
    foreach strip [dict get $strips $net_name] {
      set box [lmap value [list [expr {$x + $strip - $m9_width / 2}] [expr {$y - $half}] \
        [expr {$x + $strip + $m9_width / 2}] [expr {$y + $half}]] {dbu $value}]
      odb::dbSBox_create $swire $m9 {*}$box STRIPE
      odb::dbBox_create $pin $m9 {*}$box
    }
    $pin setPlacementStatus FIRM
  }
}

foreach net {VDD VSS VDDPLL} {
  check_power_grid -net $net
}

# every segment of a slice's M6 supply pins has an M7 strap of its net across
# it; the report says how many have none within 0.5 um of their middle, where
# sign-off puts the load in (the segments left whole over an SRAM)
set slice_pins_checked 0
set slice_pins_off 0
set slice_pins_worst 0
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "apg_slice"} continue
    set transform [$inst getTransform]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        set middle [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set nearest ""
        foreach strap $straps {
          lassign $strap x y1 y2
          if {$x > [$rect xMin] && $x < [$rect xMax] && $y1 <= [$rect yMin] && $y2 >= [$rect yMax]} {
            set d [expr {abs($x - $middle)}]
            if {$nearest eq "" || $d < $nearest} {
              set nearest $d
            }
          }
        }
        if {$nearest eq ""} {
          error "pdn: [$inst getName] $net_name pin segment at ([um [$rect xMin]], [um [$rect yMin]]) has no M7 strap of its net"
        }
        if {$nearest > $slice_pins_worst} {
          set slice_pins_worst $nearest
        }
        if {[um $nearest] > 0.5} {
          incr slice_pins_off
        }
        incr slice_pins_checked
      }
    }
  }
}
puts [format "pdn: %d slice pin segments, each crossed by an M7 strap of its net; %d with none within 0.5 um of the middle, the farthest %.2f um" \
  $slice_pins_checked $slice_pins_off [um $slice_pins_worst]]

# power sources for the drop analysis: three points along each strip under
# a bump
set sources [open $build_dir/power_sources.toml w]
puts $sources "# Generated by flow/top/pdn.tcl: the bump pads of the top as feed points (layer, x, y in um)"
puts $sources {[power]}
dict for {net centres} $bumps {
  set points {}
  foreach centre $centres {
    lassign $centre x y
    foreach dx [dict get $strips $net] {
      foreach dy {-6.0 0.0 6.0} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
puts [format "pdn: %d VDD, %d VSS and %d VDDPLL bumps" [llength [dict get $bumps VDD]] \
  [llength [dict get $bumps VSS]] [llength [dict get $bumps VDDPLL]]]
