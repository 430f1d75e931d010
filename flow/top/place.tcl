# Placement of the spine: electrical repair, legalization, setup repair

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/report.tcl
load_top_checkpoint 4_spares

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
# They stand since global placement at sites fixed by rule (pin_buffers.tcl,
# which says why each pin has one). Each is wired to its pin here, after the
# electrical repair above, which has buffered the long wires to the slice
# pins' own slew limits; an input pin is then driven by its buffer and an
# output pin drives its buffer. The short net between buffer and pin and the
# buffer itself are kept out of repair, so that hold padding and rebuffering
# stay on the top's side of the buffer.
set block [ord::get_db_block]
set pin_buffers 0
foreach buffer [$block getInsts] {
  if {![regexp {^slice_(input|output)_buffer_} [$buffer getName]]} continue
  lassign [[odb::dbStringProperty_find $buffer slice_pin] getValue] slice_name pin_name
  set slice [$block findInst $slice_name]
  set iterm [expr {$slice eq "NULL" ? "NULL" : [$slice findITerm $pin_name]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "place: pin buffer [$buffer getName] names $slice_name/$pin_name, which has no net"
  }
  set net [$iterm getNet]
  set pin_net [odb::dbNet_create $block [$buffer getName]_net]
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
puts "slice pin buffers: $pin_buffers wired"
if {$pin_buffers != [llength [get_cells -quiet slice_*_buffer_*]] || $pin_buffers == 0} {
  error "place: $pin_buffers slice pin buffers wired, of [llength [get_cells -quiet slice_*_buffer_*]]"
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
