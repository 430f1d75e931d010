# Placement of the spine: electrical repair, legalization, setup repair

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/report.tcl
load_top_checkpoint 4_scan_stitch

# port buffers
# Every port that switches gets a buffer of its own beside its pin, in the
# port bands along the PHY edges and behind the west edge, so that no port
# meets a slice pin or the spine's logic directly; pclk_out keeps its buffer
# when the tree takes it over. The clock inputs aclk and refclk are left to
# their trees, and test_mode and scan_en, which case analysis holds in both
# modes, to the repair below. A plain buffer serves, not the delay cell that
# would be chosen by default.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_$primary_tag

# electrical repair
# Slew, capacitance and fanout; this also builds the scan_en and test_mode
# trees and buffers the long wires between the west end and the slices.
# test_mode and scan_en are held by case analysis in this mode, which would
# leave their nets across the die unbuffered; they are freed for it.
unset_case_analysis [get_ports {test_mode scan_en}]
# Slew keeps 20% in hand: with none, five routed nets along the spine
# broke the 320 ps limit by up to 39 ps.
estimate_parasitics -placement
repair_design -slew_margin 20
read_top_constraints 0
detailed_placement
improve_placement

# slice pin buffers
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
# Each buffer takes the free sites nearest its pin on the rows beside the
# slice edge, found here: left to the legalizer, the two thousand new cells
# went up to 235 um from their pins whenever a few had no room in its reach.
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
  if {[$inst getPlacementStatus] eq "NONE"} continue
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
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "apg_slice"} continue
  lassign [box_um $slice] slice_x1 slice_y1 slice_x2 slice_y2
  regexp {gen_slice\\?\[(\d+)\\?\]} [$slice getName] -> index
  foreach iterm [$slice getITerms] {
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
      error "place: slice pin [$slice getName]/$pin_name has no shape"
    }
    set pin_x [um $pin_x]
    set pin_y [um $pin_y]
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
      error "place: no free sites near slice pin [$slice getName]/$pin_name"
    }
    lassign $place row place_x
    $buffer setOrient [$row getOrient]
    $buffer setLocation $place_x [[$row getBBox] yMin]
    $buffer setPlacementStatus PLACED
    dict set taken $row [lsort -integer -index 0 [concat [dict get $taken $row] \
      [list [list $place_x [expr {$place_x + $width}]]]]]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $pin_net
    if {[$iterm isInputSignal]} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $pin_net
    } else {
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm Y] connect $net
    }
    $buffer setDoNotTouch 1
    $pin_net setDoNotTouch 1
    incr pin_buffers
  }
}
puts "slice pin buffers: $pin_buffers"
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^slice_(input|output)_buffer_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# setup repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# scan_en must reach its loads through a tree
# Every net from the port through the buffers counts; none may drive more
# than 64 pins.
set nets [list [[ord::get_db_block] findNet scan_en]]
set widest 0
set enables 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      incr enables
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan_en reaches $enables pins; the widest net of its tree drives $widest"
if {$widest > 64} {
  error "place: a net of the scan_en tree drives $widest pins"
}

estimate_parasitics -placement
save_top_checkpoint 5_place
report_stage 5_place
