# Placement: port buffers, electrical repair, legalization, setup repair

source [file dirname [info script]]/../common/layout.tcl
source [file dirname [info script]]/report.tcl
load_checkpoint 4_spares

# port buffers
# Every switching port meets a buffer first, so the slice's pins see one
# known load and the top's wires one known driver; outputs drive 10 fF.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_$primary_tag
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_$primary_tag

# The forwarded clock's own buffer is its port driver, so the port buffer
# put in front of phy_clk goes again; the clock tree stage hangs that buffer
# on the tree.
set forward_port_net [[[ord::get_db_block] findBTerm phy_clk] getNet]
set forward_driver [[$forward_port_net getFirstOutput] getInst]
if {[$forward_driver getName] ne "u_phy_clk.u_buf"} {
  remove_buffers [get_cells [$forward_driver getName]]
}
set forward_driver [[[[ord::get_db_block] findBTerm phy_clk] getNet] getFirstOutput]
if {[[$forward_driver getInst] getName] ne "u_phy_clk.u_buf"} {
  error "place: phy_clk is driven by [[$forward_driver getInst] getName], not by its clock buffer"
}

# electrical repair
# Slew, capacitance and fanout; this also builds the scan_en tree.
estimate_parasitics -placement
repair_design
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
save_checkpoint 5_place
report_stage 5_place
