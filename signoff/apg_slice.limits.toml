# Evora-APG slice partition (apg_slice): the requirements' limits for this level.
# Port budgets of the partition are derived by the project from the top's and are not fixed here.
kind = "block"
kit = "asap7"
cells = 27000                      # ceiling: twice the slice's size at trial synthesis (13,157 cells; first estimate 30,000)

[limits]
ir_drop_pct = 0.6                  # the slice's share of the 2% static drop limit on VDD and VSS (the top has 1.4%)

[routing]
top_layer = "M6"                   # partitions route on M1-M6
top_supply_layer = "M6"

[power.macro_mw]                   # SRAM power for IR analysis (estimates), each instance
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0
fakeregfile_32x46 = 1.5

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 0.833333               # 1.2 GHz (833.333 ps)
uncertainty_ns = [0.008, 0.025]    # hold, setup (jitter included)

[[timing.clock]]
name = ["tclk"]
modes = ["shift", "capture"]
period_ns = 10.0                   # scan shift and stuck-at capture at 100 MHz, on the pclk port
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_checked_bits_per_cycle"   # FIGURE checked_bits_per_cycle: four DUTs, two beats, x8
min = 64

[[goal]]
figure = "bench_fail_to_branch_cycles"    # FIGURE fail_to_branch_cycles: PHY read data to the branch it decides
max = 4

[[goal]]
figure = "bench_seq_bubbles"              # FIGURE seq_bubbles: one instruction issued every cycle
max = 0

[[goal]]
figure = "die_area_um2"                   # outline fixed at RTL freeze: 130.032 x 90.72 um
max = 11796.6
