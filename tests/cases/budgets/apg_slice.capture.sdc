# apg_slice in capture mode, with the scan inputs' budget off the table and scan_en held at 1 as in shift (a bad
# case for the budget test)

# clock
create_clock -name tclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]

# forwarded PHY clock, tclk in this mode
create_generated_clock -name phy_clk -source [get_ports pclk] -divide_by 1 [get_ports phy_clk]
set_clock_uncertainty -setup 25 [get_clocks phy_clk]
set_clock_uncertainty -hold 8 [get_clocks phy_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# mode
# Capture mode: every scan flop takes its D pin, so each functional path is
# timed on the one capture pulse that follows a shift. Inside the slice this
# is the functional logic on the same tree as in functional mode, at the
# tclk period.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port drive and load
# As in functional mode: the specification's BUFx4 on every input, which
# the top's buffer beside each slice pin matches, and the top's loads.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [get_ports -filter "direction == output" {phy_* ctl_*}]
set_load 10 [get_ports -filter "direction == output" {cfg_* fail_* scan_out*}]

# port budgets
# As in shift mode, whose constraints carry the measured figures behind them.
# The tester drives and samples the top's ports at 40% of the tclk period
# (4000 ps from the top's mean arrival). A slice port sees that plus the
# top's path between the port and the slice pin, and the copy's offset from
# the top's mean, as measured flat over the eight copies at both corners
# (make budgets):
#   scan_in: the top's wires and hold padding from the west edge to the far
#       copies, up to 5088.6 ps on earlier top layouts and 5056.8 ps on the
#       one with buffers beside the slice pins; the slice gives 5500.
#   scan_out: the top's wires and buffers from a far copy to the west edge,
#       up to 6532.6 ps (5080.0 with the pin buffers); the slice gives 7000
#       and keeps 2975 ps, where its last scan flop and output buffer take
#       about 200.
#   PHY inputs: the tester's 4000 and the top's port buffer and padding, up
#       to 4161.2 ps (4185.8 with the pin buffers); the slice gives 4500. min = 0 + 15 - C = -25 as in
#       functional mode (the measured earliest is -14.3 ps at the fast
#       corner), with C = 40 the alignment of the copy's mean.
# The spine drives and reads the other ports (rst_n, cfg_*, fail_*, ctl_*)
# from registers on tclk, up to 430.3 ps outside; they keep 4000. In test
# mode the spine holds ctl_phy_idle at 1 and the PHY outputs are clamped, so
# flat they are constant; the slice alone does not rely on that.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tclk]
set inputs [get_ports -filter "direction == input" {rst_n cfg_* fail_* ctl_*}]
set outputs [get_ports -filter "direction == output" {phy_ce_n* phy_cle* phy_ale* phy_we_n* phy_re_n* phy_wp_n*
  phy_dq_out* phy_dq_oe phy_strobe cfg_* fail_* ctl_*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
set_input_delay {*}$outside -max 4500 [get_ports phy_dq_in*]
set_input_delay {*}$outside -min -25 [get_ports phy_dq_in*]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 7000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
