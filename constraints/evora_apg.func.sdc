# evora_apg in functional mode (times in ps, loads in fF)

# clocks
create_clock -name aclk -period 1666.667 [get_ports aclk]
create_clock -name refclk -period 10000 [get_ports refclk]

# The PLL's Liberty gives CLKOUT no arc, as its delay from REFCLK is not
# characterized, so pclk starts at the PLL's output pin. No path runs
# between refclk and pclk registers.
create_clock -name pclk -period 833.333 [get_pins u_pll/CLKOUT]

# forwarded clocks
# pclk_out forwards pclk from the clock mux at the PLL to the pin ASIC's clock
# network for the fail-memory block. Each slice forwards its own pclk tree to
# its PHY row at the middle of its outer edge. The receivers time the PHY and
# fail-link budgets from the mean pclk arrival, not from these pins.
create_generated_clock -name pclk_out -source [get_pins u_pll/CLKOUT] -master_clock pclk -divide_by 1 [get_ports pclk_out]
foreach row {n s} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set port phy_${row}${pair}_clk
    create_generated_clock -name $port -source [get_pins u_pll/CLKOUT] -master_clock pclk -divide_by 1 [get_ports $port]
  }
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# Functional mode: both clock muxes pass their functional clock, and the
# scan enable is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port drive and load
# The top's timing models for the hand-off are written with timing_views set,
# and so without a driving cell, whose delay would otherwise enter every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports -filter "direction == output" phy_*]
set_load 10 [get_ports -filter "direction == output" {fail_* s_axi_* scan_out* pclk_out}]

# port budgets, from the mean clock arrival
source /opt/signoff/sdc.tcl
set at_pclk [at_mean_arrival pclk]
set at_aclk [at_mean_arrival aclk]

# PHY rows, abutted at the north and south edges
set phy_in [get_ports -filter "direction == input" phy_*]
set phy_out [get_ports {phy_*_ce_n* phy_*_cle* phy_*_ale* phy_*_we_n* phy_*_re_n* phy_*_wp_n* phy_*_dq_out*
  phy_*_dq_oe phy_*_strobe}]
set_input_delay {*}$at_pclk -max 290 $phy_in
set_input_delay {*}$at_pclk -min 0 $phy_in
set_output_delay {*}$at_pclk -max 290 $phy_out
set_output_delay {*}$at_pclk -min 0 $phy_out

# fail link
set_input_delay {*}$at_pclk -max 415 [get_ports fail_ready]
set_input_delay {*}$at_pclk -min 0 [get_ports fail_ready]
set_output_delay {*}$at_pclk -max 415 [get_ports {fail_valid fail_data*}]
set_output_delay {*}$at_pclk -min 0 [get_ports {fail_valid fail_data*}]

# AXI4-Lite
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$at_aclk -max 750 $axi_in
set_input_delay {*}$at_aclk -min 0 $axi_in
set_output_delay {*}$at_aclk -max 750 $axi_out
set_output_delay {*}$at_aclk -min 0 $axi_out

# scan ports, 40% of their chain's clock: chains 0 to 34 run on pclk, 35 on aclk
set scan_pclk_in {}
set scan_pclk_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend scan_pclk_in [get_ports "scan_in\[$chain\]"]
  lappend scan_pclk_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$at_pclk -max 333.333 $scan_pclk_in
set_input_delay {*}$at_pclk -min 0 $scan_pclk_in
set_output_delay {*}$at_pclk -max 333.333 $scan_pclk_out
set_output_delay {*}$at_pclk -min 0 $scan_pclk_out
set_input_delay {*}$at_aclk -max 666.667 [get_ports {scan_in[35]}]
set_input_delay {*}$at_aclk -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$at_aclk -max 666.667 [get_ports {scan_out[35]}]
set_output_delay {*}$at_aclk -min 0 [get_ports {scan_out[35]}]

# Scan data moves only in shift mode, whose constraints time these ports at
# 40% of tclk. Here scan_en is held at 0, so every scan flop takes its D pin
# and never captures what arrives at a scan input, and the tester reads no
# scan output. The setup checks into the scan outputs are therefore false in
# this mode; their delays and hold checks stay. The far slices' chains end
# about 750 um from the west edge, more than a pclk cycle can carry. The
# slices' scan inputs need no exception here: the slice's own constraints
# leave their setup check out in this mode for the same reason, so its timing
# view has a hold check alone there. The spine's chains start within about
# 450 um of the west edge and keep their setup checks.
set_false_path -setup -to [get_ports scan_out*]

# aclk and pclk
# They meet only in the request and response FIFOs (Gray pointers through
# two-flop synchronizers, words read once the pointer shows them) and in the
# pclk-ready synchronizer. One pclk period bounds every such path, so a word
# settles before the pointer that releases it. The clocks are unrelated, so
# there is no hold check between them.
set_max_delay 833.333 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks pclk]
set_max_delay 833.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks aclk]

# aclk and refclk
# They meet in the PLL interface: the enable crosses each way through a
# two-flop synchronizer, and CFG is captured from its aclk register only
# while the synchronized enable is low. Bounded like aclk and pclk.
set_max_delay 833.333 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks refclk]
set_max_delay 833.333 -ignore_clock_latency -from [get_clocks refclk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks refclk]
set_false_path -hold -from [get_clocks refclk] -to [get_clocks aclk]

# PLL lock
set lock_sync_pins [get_pins {u_pllif.u_lock_aclk_sync.meta_q*/D u_pllif.u_lock_pclk_sync.*/RESETN}]
# LOCK has no clock. It enters the first stage of the aclk status synchronizer
# and clears the pclk lock synchronizer, so it is bounded to one period at those
# pins, with no hold check. The bound ends there. A lost lock goes on into the
# pclk reset through the synchronizer's clear-to-output arcs, asynchronously,
# and needs no bound. The hold exception names the PLL cell, whose only data
# output is LOCK, because synthesis takes no macro output pin after -from in a
# false path.
set_max_delay 833.333 -ignore_clock_latency -from [get_pins u_pll/LOCK] -to $lock_sync_pins
set_false_path -hold -from [get_cells u_pll] -to $lock_sync_pins

# reset
set reset_sync_pins [get_pins {u_rst.u_aclk_sync.*/RESETN u_rst.u_refclk_sync.*/RESETN u_rst.u_pclk_sync.*/RESETN}]
# rst_n asserts asynchronously. In this mode the test-mode muxes pass the
# synchronized resets, so rst_n reaches only the clear pins of the aclk, refclk
# and pclk reset synchronizers, and it is bounded there like LOCK. The
# synchronizers' clear-to-output arcs carry the assertion on into every
# synchronous reset and the AXI readies. Those paths need no bound, since the
# release comes from the synchronizers' clocks.
set_max_delay 833.333 -ignore_clock_latency -from [get_ports rst_n] -to $reset_sync_pins
set_false_path -hold -from [get_ports rst_n] -to $reset_sync_pins

# PHY idle clamp release
set idle_release [get_cells {u_rst.gen_col*.u_idle_sync.sync_q*}]
# Each column's idle synchronizer releases the clamp of its two slices, which
# acts through gates after their PHY output registers. The release comes two
# edges after the column's reset at column 0, and two edges later at each
# column further east. The registers then hold the idle vector, which
# they reload from the first edge after the slice reset ends, and a start
# reaches them only many cycles later,
# after pclk ready has crossed into aclk and the request has come back. So the
# release changes no PHY pin, and it is given two cycles. The same holds for
# the slices' fail_valid, which the clamp also holds low and which has no
# record behind it then, and for what the fail merge's arbitration makes of it
# on the way to a neighbour's fail_ready. An assertion in the top's RTL checks
# that no PHY output and no slice's fail_valid changes as a clamp releases.
set_multicycle_path 2 -setup -from $idle_release -to $phy_out
set_multicycle_path 1 -hold -from $idle_release -to $phy_out
set slice_fail_valid [get_pins {gen_slice*/fail_valid}]
set_multicycle_path 2 -setup -from $idle_release -through $slice_fail_valid
set_multicycle_path 1 -hold -from $idle_release -through $slice_fail_valid
