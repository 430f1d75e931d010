# Clock tree from the pclk pin, then setup and hold repair on the built tree

source [file dirname [info script]]/../common/layout.tcl
source [file dirname [info script]]/report.tcl
load_checkpoint 5_place
set block [ord::get_db_block]

# SRAM clock pins off pclk
# The tree builder gives macros a tree of their own, which clocked the SRAMs
# 30 to 110 ps ahead of the registers' mean at the slow corner. Their clock
# pins leave pclk while the tree is built and join the register tree after.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_clock]} {
      lappend sram_clock_pins [get_full_name $pin]
      disconnect_pin [$net getName] $pin
    }
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off pclk"

# forwarded clock buffer off pclk
# The buffer behind phy_clk is no register and must not be buffered or
# balanced by the tree builder. It leaves pclk while the tree is built and
# joins the root net after it, below.
set forward [$block findInst u_phy_clk.u_buf]
if {$forward eq "NULL"} {
  error "cts: no forwarded clock buffer u_phy_clk.u_buf"
}
set forward_input [$forward findITerm A]
$forward_input disconnect

# tree
# Buffers of the first Vt. Left to the libraries' pace the leaves aimed at
# 37.8 ps of slew and drove six or seven registers each (220 BUFx12, 69 um2
# of tree); sign-off holds ASAP7's clock pins to 60 ps, so the leaves aim at
# 50 ps at the slow corner, which halves the tree (runs/slice-area.rst).
set clock_buffers {}
foreach size {4 8 12} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_$primary_tag
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -max_slew 50
repair_clock_nets

# nets that feed the registers' leaf drivers
# Walked from the pclk pin through the tree's buffers only, so that no SRAM
# is hung behind a clock gate.
set feeding {}
set nets [list [[$block findBTerm pclk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set feeds_leaves 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      lappend nets $output
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    foreach load [$output getITerms] {
      set load_master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$load_master isSequential] && ![string match ICG* [$load_master getName]]} {
        set feeds_leaves 1
      }
    }
  }
  if {$feeds_leaves && [$net getFirstOutput] ne "NULL"} {
    lappend feeding $net
  }
}

# SRAMs onto the register tree
# Each SRAM clock pin gets a buffer of its own beside it, fed from the
# nearest of those nets, so that it stands where a leaf driver would. Its
# 25 fF pin takes the buffer size whose arrival lies nearest the flops' mean.
# The repairs size and remove buffers put in by hand, so these are kept.
estimate_parasitics -placement
set flop_mean [lindex [clock_pin_arrivals] 0 2]
foreach pin $sram_clock_pins {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest ""
  foreach net $feeding {
    set location [[[$net getFirstOutput] getInst] getLocation]
    set distance [expr {abs([um [lindex $location 0]] - $x) + abs([um [lindex $location 1]] - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  connect_pin [$nearest getName] $pin
  insert_buffer -load_pins [get_pins $pin] -buffer_cell [lindex $clock_buffers 0] -location [list $x $y] \
    -buffer_name sram_clkbuf -net_name sram_clknet
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  set buffer [get_cells [$driver getName]]

  set best_cell ""
  foreach cell $clock_buffers {
    replace_cell $buffer $cell
    estimate_parasitics -placement
    set error [expr {abs([get_property [get_pins $pin] arrival_max_rise] - $flop_mean)}]
    if {$best_cell eq "" || $error < $best_error} {
      set best_cell $cell
      set best_error $error
    }
  }
  replace_cell $buffer $best_cell
  estimate_parasitics -placement
  set_dont_touch $buffer
  puts [format "cts: %s on %s through %s, %.1f ps from the flops' mean" $pin [$nearest getName] \
    $best_cell [expr {[get_property [get_pins $pin] arrival_max_rise] - $flop_mean}]]
}

# forwarded clock onto the clock root
# The PHY row behind phy_clk builds a clock network of its own and must clock
# its registers at the top's mean pclk arrival, so the forwarded clock has to
# leave ahead of the registers' mean by at least that network's insertion. The
# buffer joins the pclk port net itself, ahead of the tree's first buffer,
# and stands beside the pclk pin, so that the root net takes only its input
# pin and the buffer drives the wire across the slice to the phy_clk pin. It
# then follows pclk whenever pclk runs (tclk in shift), behind no clock gate.
set root_net [[$block findBTerm pclk] getNet]
set pin_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set row_y [expr {ceil(($pin_y + 2 * $row_height) / $row_height) * $row_height}]
$forward setLocation [dbu [expr {$pin_x + 1.0}]] [dbu $row_y]
$forward setPlacementStatus PLACED
$forward_input connect $root_net
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ne $forward && [[$inst getMaster] isSequential]} {
    error "cts: register [$inst getName] on the pclk port net"
  }
}
set_dont_touch [get_cells [$forward getName]]
set_dont_touch [get_nets -of_objects [get_ports phy_clk]]
estimate_parasitics -placement
set forward_arrival [get_property [get_ports phy_clk] arrival_max_rise]
if {$forward_arrival eq "" || abs($forward_arrival) > 1e20} {
  error "cts: pclk does not reach phy_clk"
}
puts [format "cts: phy_clk on %s, %.1f ps, %.1f ps from the flops' mean" [$root_net getName] $forward_arrival \
  [expr {$forward_arrival - $flop_mean}]]

# repair on the built tree
# Hold aims at 10 ps on estimated wires and pads only the ends that miss it
# (by default the repair also padded ends that met it narrowly, several
# hundred hold cells); the route stage repairs hold again on extracted wires.
read_constraints 1
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10 -hold_missed_only
detailed_placement
check_placement

estimate_parasitics -placement
save_checkpoint 6_cts
report_stage 6_cts
report_clock_arrivals $build_dir/6_cts.rpt
report_clock_skew -digits 1 >> $build_dir/6_cts.rpt
report_clock_latency -digits 1 > $build_dir/6_cts.latency.rpt
