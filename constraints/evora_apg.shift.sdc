# evora_apg in scan shift mode: tclk through both clock muxes (times in ps, loads in fF)

# clocks
create_clock -name tclk -period 10000 [get_ports tclk]

# registers outside the scan chains
# The reset synchronizers (u_rst.u_aclk_sync, u_rst.u_refclk_sync,
# u_rst.u_pclk_sync, u_rst.u_ready_sync, u_rst.gen_col*.u_idle_sync and
# u_pllif.u_lock_pclk_sync) have an asynchronous clear, which no scan cell of
# the kit has. The PLL interface's other refclk registers (u_pllif.cfg_q and
# u_pllif.u_en_sync) stay out too: the PLL is tested in its own test mode.

# forwarded clocks
# pclk_out and the slices' PHY clocks forward the pclk root, which carries
# tclk in this mode.
create_generated_clock -name pclk_out -source [get_ports tclk] -master_clock tclk -divide_by 1 [get_ports pclk_out]
foreach row {n s} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set port phy_${row}${pair}_clk
    create_generated_clock -name $port -source [get_ports tclk] -master_clock tclk -divide_by 1 [get_ports $port]
  }
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# Shift mode: both clock muxes pass tclk, the PLL enable is forced off and
# every chain shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds refclk low while it shifts, so the refclk registers keep
# their values and are not timed here. Nothing they hold is seen in this
# mode: the PLL's enable is forced to 0 after the EN synchronizer, and the
# enable's aclk synchronizer takes that forced enable, a constant 0 here.
set_case_analysis 0 [get_ports refclk]

# port drive and load
# The specification asks 10 fF on every output in this mode, PHY ones too.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# The tester drives and samples every port at 40% of the tclk period. rst_n
# is one of them here: in test mode it resets each register directly. The
# PHY outputs keep their delays, though the idle clamp holds them constant in
# test mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tclk]
set inputs [get_ports -filter "direction == input" {phy_* fail_* s_axi_* rst_n scan_in*}]
set outputs [get_ports -filter "direction == output" {phy_*_ce_n* phy_*_cle* phy_*_ale* phy_*_we_n* phy_*_re_n*
  phy_*_wp_n* phy_*_dq_out* phy_*_dq_oe phy_*_strobe fail_* s_axi_* scan_out*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# PLL lock
set lock_sync_pins [get_pins {u_pllif.u_lock_aclk_sync.meta_q*/D u_pllif.u_lock_pclk_sync.*/RESETN}]
# LOCK has no clock. The PLL is off in this mode, but its pin still reaches
# the lock synchronizers, so it is bounded at their first stages as in
# functional mode. The hold exception names the PLL cell, whose only data
# output is LOCK, as in functional mode.
set_max_delay 833.333 -ignore_clock_latency -from [get_pins u_pll/LOCK] -to $lock_sync_pins
set_false_path -hold -from [get_cells u_pll] -to $lock_sync_pins
