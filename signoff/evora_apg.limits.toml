# Evora-APG top level (evora_apg: spine, PLL and slices): the requirements' limits for this level.
kind = "block"
kit = "asap7"
cells = 19000                      # ceiling: twice the top's size at trial synthesis (9,317 cells; first estimate 28,000)

[limits]
ir_drop_pct = 1.4                  # the top's share of the 2% static drop limit, bumps to the slices' pins (the slice has 0.6%); it binds VDDPLL too, below its own 2%

[routing]
top_layer = "M7"                   # the top routes signals on M1-M7
top_supply_layer = "M9"            # M8-M9 carry power

[power.macro_mw]
apg_pll = 6.0                      # PLL on its own VDDPLL supply

[timing]
max_delay_ns = 0.833333              # longest bound on a crossing or an asynchronous input: one pclk period

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 0.833333               # 1.2 GHz from the PLL (833.333 ps)
uncertainty_ns = [0.008, 0.025]    # hold, setup (jitter included)

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.666667               # 600 MHz from the host fabric (1666.667 ps)
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["refclk"]
modes = ["func"]
period_ns = 10.0                   # 100 MHz: the PLL reference and its interface registers
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["tclk"]
modes = ["shift", "capture"]
period_ns = 10.0                   # scan shift and stuck-at capture at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["phy_*"]                   # abutted PHY rows
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["fail_*"]                  # 128-bit valid/ready link to the fail-memory block
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["s_axi_*"]                 # AXI4-Lite from the host fabric
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]                       # every other port and mode (scan, test, reset, clocks; all ports in shift)
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_checked_bits_per_cycle"   # FIGURE checked_bits_per_cycle: eight slices x 64 bits (614 Gb/s at 1.2 GHz)
min = 512

[[goal]]
figure = "bench_fail_to_branch_cycles"    # FIGURE fail_to_branch_cycles: PHY read data to the branch it decides
max = 4

[[goal]]
figure = "bench_seq_bubbles"              # FIGURE seq_bubbles: one instruction issued every cycle
max = 0

[[goal]]
figure = "die_area_um2"                   # outline fixed at RTL freeze: 1,080 x 240.03 um (4.5:1)
max = 259232.5
