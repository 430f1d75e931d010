# apg_slice in functional mode (times in ps, loads in fF)

# clock
create_clock -name pclk -period 833.333 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# forwarded PHY clock
# phy_clk leaves through one buffer that the layout hangs on the pclk tree as
# a leaf driver, so it follows the registers' mean arrival. The PHY row
# receives it; no data in the slice is timed against it.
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
# Functional mode: the test controls are held at 0.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port drive and load
# The timing views of the slice are written with timing_views set, and so
# without a driving cell, whose delay would otherwise enter every arc. Every
# input is driven by the specification's port driver, a BUFx4, which sign-off
# requires of every input. The top delivers slower transitions at the slice's
# first cells (up to about 130 ps, measured flat by make budgets), through
# its repair's small buffers and inverters over its wires: the budget table
# lists each figure, and the difference stands as a listed miss of the
# partition budgets, covered by the flat timing of both levels.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# Loads as the top presents them: every output pin that switches drives a
# BUFx6f of the top's own beside the pin, and the PHY outputs their port
# buffers; up to 7.0 fF measured flat (fail_data), so 10 fF, and 4 fF for
# the PHY row as at the top.
set_load 4 [get_ports -filter "direction == output" phy_*]
set_load 10 [get_ports -filter "direction == output" cfg_*]
set_load 10 [get_ports -filter "direction == output" ctl_*]
set_load 10 [get_ports -filter "direction == output" fail_*]
set_load 10 [get_ports -filter "direction == output" scan_out*]

# port budgets
# Budgets count from the mean clock arrival at the slice's registers. They
# come from the top's budgets and from the top's paths as measured flat over
# all eight copies, north (R0) and south (MX), at both corners (make budgets),
# and hold in both orientations, since mirroring changes no distance to the
# die edge or to the spine. Figures for the derivation (slow corner unless
# noted):
#   C = 40: the slice's mean clock arrival may lie up to 40 ps either side of
#       the top's mean, the band of 5% of the period that port registers keep
# C is also the hold margin of the PHY inputs against the top's mean, which
# sign-off at the top counts from. The flat clock check (make clock-flat)
# holds every copy's mean to within 40 ps of it; make budgets measured the
# eight means at -6.3 to +18.6 ps from it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pclk]

# PHY, outer edge
# Only the top's port buffer, its wire and its hold padding lie between the
# slice pin and the top port. They and the copy's offset from the top's mean
# took up to 148.4 and 176.4 ps over the top's 290 on two top layouts (466.4
# measured), so max = 480. min = 0 + 15 - C = -25 (the buffer's fast delay less
# the alignment; the measured earliest is -6.5 ps at the fast corner). The
# slice keeps 833 - 25 - 480 = 328 ps behind the pin, where its input
# registers stand.
set phy_in [get_ports phy_dq_in*]
set phy_out [get_ports {phy_ce_n* phy_cle* phy_ale* phy_we_n* phy_re_n* phy_wp_n* phy_dq_out* phy_dq_oe phy_strobe}]
set_input_delay {*}$outside -max 480 $phy_in
set_input_delay {*}$outside -min -25 $phy_in
set_output_delay {*}$outside -max 380 $phy_out
set_output_delay {*}$outside -min -25 $phy_out

# spine edge: configuration bus, fail stream, control and reset
# These run register to register between the slice and the spine's column
# registers, up to about 60 um apart in either orientation. The spine's side
# gets 40% of the period: its clock-to-output (about 100 ps), wire and
# buffers fit in 333 - C = 293 ps, and the slice keeps 833 - 25 - 333 = 475
# ps. The top drives every input pin through a BUFx12f beside it and takes
# every output pin into a BUFx6f, which adds about 20 ps to each side. Five
# groups take more outside, as measured flat on the top laid out with those
# buffers, plus about 25 ps:
#   rst_n: the column's reset register reaches the slices through the
#       buffer tree of its whole column, up to 377.7 ps; 400, the slice
#       keeping 408 for its own reset tree.
#   cfg inputs: the top's column register drives the bus through its
#       repair's buffers and hold padding, up to 502.5 ps over three top
#       layouts with those buffers; 525, the slice keeping 283.
#   ctl_start, ctl_stop: up to 336.2 ps through the top's inverters; 380,
#       the slice keeping 428.
#   fail_data: the merge's data mux and, for column 0, the wire to the gap
#       register about 125 um west, up to 343.9 ps; 370, the slice keeping
#       438 to leave.
#   fail_ready: the merge's grant, from the slices' fail_valid and the
#       column's register slice, in the same cycle: up to 472.1 ps (the
#       paths from ctl_phy_idle through fail_valid have two cycles and are
#       left out). 540, so that the slice keeps 268 for the ready's fanout
#       to its fail-data enables; fail_valid has 450 outside, so it leaves
#       the slice by 358.
# For hold, inputs change no earlier than the spine register's fast
# clock-to-output (about 45 ps) less C, so min 0 is safe. Outputs must hold
# until the spine register's hold (about 10 ps at the fast corner) less the
# fastest top wire (15 ps) plus C, that is 35 ps after the slice's edge.
set ctl_in [get_ports {ctl_start ctl_stop}]
set spine_out [get_ports {cfg_rsp cfg_rsp_err cfg_rsp_rdata* fail_valid fail_data* ctl_busy ctl_fail}]
set cfg_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 333.333 [get_ports ctl_slice_id*]
set_input_delay {*}$outside -min 0 [get_ports ctl_slice_id*]
set_input_delay {*}$outside -max 380 $ctl_in
set_input_delay {*}$outside -min 0 $ctl_in
set_input_delay {*}$outside -max 525 $cfg_in
set_input_delay {*}$outside -min 0 $cfg_in
set_input_delay {*}$outside -max 540 [get_ports fail_ready]
set_input_delay {*}$outside -min 0 [get_ports fail_ready]
set_output_delay {*}$outside -max 333.333 $spine_out
set_output_delay {*}$outside -min -35 $spine_out
set_output_delay {*}$outside -max 370 [get_ports fail_data*]
set_output_delay {*}$outside -max 450 [get_ports fail_valid]

# scan ports, 40% of the period as at the top
set_input_delay {*}$outside -max 333.333 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 333.333 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan data moves only in shift mode, timed by the shift-mode constraints.
# Here scan_en is held at 0, so every scan flop takes its D pin and never
# captures what arrives at a scan input, and no scan output is read. The
# setup checks of the scan ports are therefore false in this mode; their
# delays and hold checks stay, so the timing views keep a hold check alone
# at the scan inputs. The top relies on that for its far slices' chains.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# idle clamp
# ctl_phy_idle forces the PHY outputs and fail_valid to idle through gates
# after their registers. At the top it comes from a column's idle synchronizer
# on pclk: it asserts at once with that synchronizer's clear and is released
# on a pclk edge. It gets the spine edge's input budget. The release changes
# no output, since the registers behind the gates still hold the idle vector
# and no fail record is pending then, so it is given two cycles as at the top.
# An assertion in the top's RTL checks that no PHY output and no fail_valid
# changes as a clamp releases.
set_input_delay {*}$outside -max 333.333 [get_ports ctl_phy_idle]
set_input_delay {*}$outside -min 0 [get_ports ctl_phy_idle]
set_multicycle_path 2 -setup -from [get_ports ctl_phy_idle]
set_multicycle_path 1 -hold -from [get_ports ctl_phy_idle]
