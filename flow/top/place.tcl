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
