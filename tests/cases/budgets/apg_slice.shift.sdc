# apg_slice in scan shift mode: tclk on the pclk port (times in ps, loads in fF)

# clock
create_clock -name tclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# mode
# Shift mode: every register shifts along its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port drive and load
# The timing views of the slice are written with timing_views set, and so
# without a driving cell, whose delay would otherwise enter every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# The specification asks 10 fF on every output in this mode, PHY ones too.
set_load 10 [all_outputs]

# port budgets
# Every port takes 40% of the tclk period, as the tester drives and samples
# them all at 100 MHz in this mode. ctl_phy_idle is one of them: in test
# mode the spine drives it from rst_n, which the tester times to tclk.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tclk]
set inputs [get_ports -filter "direction == input" {rst_n phy_* cfg_* fail_* ctl_* scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
