# Slice pin buffers, placed at sites fixed by rule before global placement;
# the place stage wires them after its electrical repair
#
# The slice is built for a BUFx4 at each input and a small load at each
# output (its partition budgets), while the top's wires to a slice pin run
# 100 um and more. So every input pin that switches is driven by a BUFx12f
# of the top's own beside the pin, and every output pin drives a BUFx6f,
# which then drives the top's wire. The long wires give these buffers' inputs
# 90 to 106 ps edges at SS: from there a BUFx6f or a BUFx8 reached the
# slice's first cells 1 to 3 ps slower than a BUFx4 from an ideal edge, while
# a BUFx12f, whose output edge is a third faster at these loads, is faster
# at SS and within 1.5 ps of it at FF. The short net between buffer and pin
# and the buffer itself are kept out of repair, so that hold padding and
# rebuffering stay on the top's side of the buffer. The clock pins are left
# to the trees and the strapped slice number to its tie cells. An output
# whose only load is a port buffer (the PHY outputs, whose ports lie over
# their pins) keeps that.
#
# Each buffer takes the free site nearest its pin on the rows beside the
# slice edge (left to the legalizer, the two thousand new cells went up to
# 235 um from their pins whenever a few had no room in its reach). The sites
# are fixed by rule, before any other cell is placed: the slices are taken
# in order of their index and each slice's pins in order of name, and a site
# is free unless the floorplan's fixed cells, a hard blockage or an earlier
# pin buffer covers it. A change to the spine's logic or placement therefore
# moves no pin buffer; only the slice's pins or the floorplan do. Placed
# after global placement, where the spine's cells had left room, the
# buffers' sites changed from one top layout to the next, and the top's
# figures with them by up to 40 ps.
set block [ord::get_db_block]

# rows within 12 um of a slice, each with the x spans that cells and hard
# blockages take on it, in sites
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "apg_slice"} {
    lappend slice_boxes [box_um $inst]
  }
}
set near_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [um [$box yMin]]
  foreach slice_box $slice_boxes {
    lassign $slice_box sx1 sy1 sx2 sy2
    if {[um [$box xMax]] > $sx1 - 12.0 && [um [$box xMin]] < $sx2 + 12.0
        && $row_y > $sy1 - 12.0 && $row_y < $sy2 + 12.0} {
      lappend near_rows $row
      break
    }
  }
}
set taken [dict create]
foreach row $near_rows {
  dict set taken $row {}
}
proc spans_on_rows {x1 y1 x2 y2} {
  global near_rows taken
  foreach row $near_rows {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} continue
    dict lappend taken $row [list $x1 $x2]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}
      && [[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  spans_on_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  spans_on_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
dict for {row spans} $taken {
  dict set taken $row [lsort -integer -index 0 $spans]
}

# the free place nearest (x, y) for a cell of the width, in dbu: {row x}
proc free_place {x y width} {
  global near_rows taken
  set best ""
  set best_cost ""
  foreach row $near_rows {
    set box [$row getBBox]
    set row_cost [expr {abs([$box yMin] - $y)}]
    if {$best_cost ne "" && $row_cost >= $best_cost} continue
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set gap_start [$box xMin]
    foreach span [concat [dict get $taken $row] [list [list [$box xMax] [$box xMax]]]] {
      lassign $span span_x1 span_x2
      set gap_end [expr {min($span_x1, [$box xMax])}]
      # the site nearest x in the gap, if the cell fits
      if {$gap_end - $gap_start >= $width} {
        set place [expr {min(max($x, $gap_start), $gap_end - $width)}]
        set place [expr {$origin + int(ceil(double($place - $origin) / $site)) * $site}]
        if {$place + $width > $gap_end} {
          set place [expr {$place - $site}]
        }
        if {$place >= $gap_start} {
          set cost [expr {$row_cost + abs($place - $x)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best [list $row $place]
            set best_cost $cost
          }
        }
      }
      set gap_start [expr {max($gap_start, $span_x2)}]
    }
  }
  return $best
}
set input_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_tag]
set output_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$primary_tag]
set pin_buffers 0
set slices {}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "apg_slice"} continue
  if {![regexp {gen_slice\\?\[(\d+)\\?\]} [$slice getName] -> index]} {
    error "pin buffers: slice [$slice getName] has no index in its name"
  }
  lappend slices [list $index $slice]
}
foreach pair [lsort -integer -index 0 $slices] {
  lassign $pair index slice
  lassign [box_um $slice] slice_x1 slice_y1 slice_x2 slice_y2
  set iterms {}
  foreach iterm [$slice getITerms] {
    lappend iterms [list [[$iterm getMTerm] getName] $iterm]
  }
  foreach pin_pair [lsort -dictionary -index 0 $iterms] {
    set iterm [lindex $pin_pair 1]
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isInputSignal] == [$iterm isOutputSignal]} continue
    if {$pin_name in {pclk phy_clk}} continue
    set others {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend others $other
      }
    }
    if {[llength $others] == 0 && [llength [$net getBTerms]] == 0} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "pin buffers: slice pin [$slice getName]/$pin_name has no shape"
    }
    set pin_x [um $pin_x]
    set pin_y [um $pin_y]
    # An output that goes straight to a top port lying over its pin (the PHY
    # outputs) gets the port buffer of the place stage beside the pin; one
    # whose port is far (the scan outputs, at the west edge) gets a pin buffer.
    if {[$iterm isOutputSignal] && [llength $others] == 0} {
      set near_port 0
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          set port_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
          set port_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
          if {abs($port_x - $pin_x) + abs($port_y - $pin_y) < 20.0} {
            set near_port 1
          }
        }
      }
      if {$near_port} continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    } elseif {[llength $others] == 1 && [llength [$net getBTerms]] == 0} {
      set load [lindex $others 0]
      set load_output [[$load getInst] findITerm Y]
      if {$load_output ne "NULL" && [$load_output getNet] ne "NULL"
          && [llength [[$load_output getNet] getBTerms]] > 0} continue
    }

    # beside the pin, outside the slice edge that the pin lies on
    set pin_master [expr {[$iterm isInputSignal] ? $input_master : $output_master}]
    set pin_width [um [$pin_master getWidth]]
    set pin_height [um [$pin_master getHeight]]
    set edges [dict create bottom [expr {$pin_y - $slice_y1}] top [expr {$slice_y2 - $pin_y}] \
      left [expr {$pin_x - $slice_x1}] right [expr {$slice_x2 - $pin_x}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    switch $edge {
      bottom { set x [expr {$pin_x - $pin_width / 2}]; set y [expr {$slice_y1 - $pin_height}] }
      top    { set x [expr {$pin_x - $pin_width / 2}]; set y $slice_y2 }
      left   { set x [expr {$slice_x1 - $pin_width}]; set y $pin_y }
      right  { set x $slice_x2; set y $pin_y }
    }

    set name slice_[expr {[$iterm isInputSignal] ? "input" : "output"}]_buffer_${index}_[regsub -all {[^A-Za-z0-9]} $pin_name _]
    set buffer [odb::dbInst_create $block $pin_master $name]
    set width [$pin_master getWidth]
    set place [free_place [dbu $x] [dbu $y] $width]
    if {$place eq ""} {
      error "pin buffers: no free site near slice pin [$slice getName]/$pin_name"
    }
    lassign $place row place_x
    $buffer setOrient [$row getOrient]
    $buffer setLocation $place_x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    dict set taken $row [lsort -integer -index 0 [concat [dict get $taken $row] \
      [list [list $place_x [expr {$place_x + $width}]]]]]
    # The buffer is wired to its pin by the place stage, after the top's
    # electrical repair: that repair then still sees the slice's own pin,
    # with the slew limit of its timing view, at the end of each long wire.
    odb::dbStringProperty_create $buffer slice_pin "[$slice getName] $pin_name"
    incr pin_buffers
  }
}
puts "slice pin buffers: $pin_buffers placed"

