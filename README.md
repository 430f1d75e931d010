# Evora-APG

Evora-APG is the pattern generator of a NAND flash tester's pin ASIC: eight slices, each driving one test site of
four NAND packages in lockstep at 2,400 MT/s (one two-beat vector per 1.2 GHz cycle) and comparing their read data,
on a spine that carries the PLL, an AXI4-Lite slave, the microcode download bus, the lockstep start and the merge of
the eight fail streams onto one 128-bit link. It is built in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V,
100 C). The slice `apg_slice` is hardened once and placed eight times in mirrored pairs; the top is `evora_apg`.

![Routed slice](doc/images/apg_slice_routed.png)

The design is **not signed off**. The slice is: its whole sign-off run gives SIGNOFF PASS. The top's whole run
(commit 2ddf470) passes 28 checks, among them timing in both modes at three corners, LVS, routing, the power
grid, gate-level simulation, coverage, mutants and levels, and fails three: ir (static drop 4.48% on VDD and 4.27%
on VSS at the PLL, against 2%), drc (26,299 markers of rule M4.W.3, all inside the slice copies: the M4 pads of the vias to the memories' rails, now drawn 72 nm tall instead of 96; see `runs/slice-m4-pads.rst`)
and record (one figure, the wire length, not yet recorded). Every open item stands in `signoff/pending` with its figure and cause.

**RTL freeze** is declared at commit 881fe14: `rtl/` has not changed since. From it on, CI runs coverage at both
levels. The outline it fixes, as measured on the routed layouts, is in the table below and in the specification's
Floorplan section; both sign-off configurations hold the die area as a goal.

## Targets

Figures come from builds of commit 2ddf470 (the flow as it now stands; the slice's layout has not changed since
commit 6aaa317) made with `make route-slice slice-views slice-gds route-top top-gds`, with 8 threads. Sign-off
figures come from `signoff run signoff/apg_slice.toml` (run `build/signoff/apg_slice`, sources of commit f070ab3,
whose slice is the same) and `signoff run signoff/evora_apg.toml` (run `build/signoff/evora_apg`, commit 2ddf470).
The own checks are `make clock-flat channels-top ir-flat checks-slice` on the same builds. A clean checkout of
commit 2ddf470 passed `.ci/run` in 37 minutes with the same flow figures; later commits change only documents,
records and the pending list. Logs are rebuilt under
`build/`, which is never committed; `runs/runs.csv` lists the layout runs.

| target (requirements) | measured | run | state |
|---|---|---|---|
| 1.2 GHz at SS 0.63 V 100 C with 5% OCV, slice | routed: setup +36.2 ps, hold +11.9 ps; sign-off (extracted, both modes, three corners): setup +43.2 ps, hold +4.3 ps | `make route-slice`; slice sign-off | met |
| 1.2 GHz at SS with OCV, top | routed: setup +20.6 ps, hold +15.6 ps (shift mode: hold +49.8 ps at SS), 0 router violations; sign-off: setup +22.8 ps, hold +12.8 ps (both modes, three corners, extracted) | `make route-top`; top sign-off | met |
| Flat timing across both levels | functional mode: setup +0.6 ps at SS, hold +13.8 ps at FF; shift mode: setup +765.5 ps at SS, hold +7.7 ps at FF | `make clock-flat` | met |
| Sequencer loop in one cycle, microcode read included | +70.0 ps on the routed slice (bank 0 read to bank 1 address) | `build/slice/7_route.loop.rpt` | met |
| Read data at the PHY port to the branch: at most 4 cycles | 4 | both benches, `FIGURE fail_to_branch_cycles` | met |
| 512 bits checked per cycle on 32 DUTs | 64 a slice, 512 at the top | benches, `FIGURE checked_bits_per_cycle` | met |
| One instruction a cycle | 0 bubbles | benches, `FIGURE seq_bubbles` | met |
| Slice utilization 62% | 62.9% (routed; the plan's definition) | `make utilization-slice` | met |
| Channels between slices at most 12 um | 10.368 um, all six | `make channels-top` | met |
| Outline 4.5:1, fixed at RTL freeze | die 1,080 x 240.03 um (259,232 um2); slice 130.032 x 90.72 um (11,796.5 um2); channels 10.368 um | `build/top/1_floorplan.rpt`, `build/slice/1_floorplan.rpt` | frozen at 881fe14 |
| Clock insertion from CLKOUT at most 650 ps, skew at most 120 ps | flat over both levels: insertion at most 557.3 ps at SS and 342.9 ps at FF; global skew 78.9 ps at SS, 48.2 ps at FF (derated spread reported beside it) | `make clock-flat` | met |
| SLVT at most 25% of cells a level | slice 5.5%, top 3.8% | `make vt-slice`; `build/top/7_route.rpt` | met |
| Static IR at most 2%, VDD and VDDPLL, as the cells see it | flat over both levels: VDD 3.52%, VSS 4.81 (at the PLL; 3.96 in the slices)%, VDDPLL 0.17%; the slice alone 0.57% (VDD) and 0.56% (VSS) | `make ir-flat`; slice sign-off | missed on VDD and VSS |
| PHY 290 ps, fail link 415 ps, AXI4-Lite 750 ps | constrained at the mean clock arrival; met in both modes at every corner | both sign-off runs (slack, clocks) | met |
| PLL CFG/EN setup 120 ps and hold 40 ps to REFCLK in flat timing | setup +9615.6 ps, hold +22.3 ps at FF; CLKOUT load 1.39 fF | `make clock-flat` | met |
| Cells, about 270,000 as placed | 147,787 standard cells (slice 16,119 x 8, top 18,835), 178,743 with taps; synthesis 13,157 a slice and 9,317 at the top | `build/slice/7_route.rpt`, `build/top/7_route.rpt` | `N_SLICES` = 8 |

`N_SLICES` is 8. Synthesis gives 13,157 cells a slice and 9,317 at the top, so eight slices come to about 147,000
cells as placed and four to about 84,000; eight is the nearer to the estimate of 270,000 and needs no cut in
function. The design is smaller than the estimate because the estimate assumed about 30,000 cells a slice; nothing
was added to reach it.

## Sign-off

The slice's whole run, `signoff run signoff/apg_slice.toml` (run `build/signoff/apg_slice`), gives **SIGNOFF PASS**:
29 checks pass, among them timing in both modes at three corners (setup +43.2 ps, hold +4.3 ps), DRC on 36 of 140
windows, LVS, IR (0.57% VDD, 0.56% VSS), equivalence, crossings, gate-level simulation, coverage, mutants and the
recorded figures in `runs/signoff.csv`.

The top's whole run, `signoff run signoff/evora_apg.toml` (run `build/signoff/evora_apg`, 83 minutes), passes 28
checks and fails ir, drc and record, as above; levels passes on the slice's run. Every failing item is in
`signoff/pending` with its figure and cause. By class: 2 IR items (VDD 4.48%, VSS 4.27%); 1 DRC rule with 26,299
markers; 1 record item (the wire length). Sign-off's IR figure at the top counts each slice's load at the middle of its
supply pins, so the project's own flat analysis (`make ir-flat`, with the slices' own cells as the load) stands
beside it: VDD 3.52%, VSS 3.96% in the slices and 4.81% at the PLL, also over the limit. The check lines of both
runs are in `runs/signoff-excerpts.rst`.

Mutants: the slice's benches catch all 30 drawn over all modules and all 20 in control logic. At the top 4 of 30 and
2 of 20 survive, above the bars of 26 and 14 (among them an inverted PLL CFG bit 13, which the PLL does not use, and a
stuck `!buffer_full` in the fail log's buffer write); they need better tests, and the run's report names each one.
The slice's whole run was made before its die-area goal was added to its configuration.

Review cases and their tests are in `doc/design_review.rst`. The PHY rows are now clocked from each slice's own
forwarded clock (`phy_<n|s><p>_clk`, one RTL change after the freeze), and test mode clamps the PHY outputs idle
(the other); the integration notes give every receiver its window against the top's mean at SS and FF.

Layout of the top after routing (slices in mirrored pairs, PLL with its keep-out at mid-spine, the west-end logic
behind the west-edge ports):

![Routed top](doc/images/evora_apg_routed.png)

## State

Done: the specification and interface, the reference model, the RTL of every unit at full size (48 SRAMs at eight
slices), both benches with their figures, coverage and mutants at both levels, constraints for both modes at both
levels, scan chains stitched by location at both levels with a scan shift simulation of the slice, the slice's
clock tree with its SRAM clock pins on the register tree, the top's own pclk trunk and a balanced tclk, routing and
GDS at both levels, the slice's abstract and one timing view a corner, equivalence of the slice's netlist, whole
sign-off runs of both levels, and the project's own checks across the levels (flat timing and clock, channels, IR as
the cells see it, SLVT share, utilization).

Open: the top's static IR drop (the grid over the slice array and the PLL's ground, listed with the next step
in `signoff/pending`), the M4.W.3 markers inside the slice copies at the top, the unrecorded wire length of the top, and
the surviving mutants. Each is listed in `signoff/pending` or here.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants items at both levels, the flow at full size with the project's own checks (flat timing and clock across both levels included), the early constraint checks, then the model, view and check tests and both benches (the tests of the layout checks need the routed layouts, so they come last) |
| `make test` | model tests and both benches only |
| `make route-slice slice-views slice-gds` | the slice from RTL to GDS and its abstract and timing views |
| `make route-top top-gds` | the top from RTL to GDS, around the slice's views and GDS; after routing, an ECO stage (`make eco-top`, `flow/top/eco.tcl`) repairs what still misses on the extracted wires (setup, hold, and slew with the ports' case analysis taken off, so that the held scan-enable and test-mode trees are judged as sign-off judges them; `runs/top-slew.rst`) and lists its changes in `build/top/8_eco.eco.rpt`, and passes the routed files on unchanged when nothing misses |
| `make signoff` | every level from the committed files to GDS, the sign-off command on the slice and then on the top, and the project's own checks; it runs outside CI and takes about two hours |
| `make checks-slice scan-sim-slice equiv-slice` | the project's own slice checks (among them the flow's DRC deck for rule M4.W.3 over the whole slice GDS, `make drc-deck-slice`), scan shift simulation and equivalence |
| `make equiv-top scan-sim-top reset-sim-slice reset-sim-top` | equivalence of the final top netlist with its RTL (slices and PLL as boxes); scan shift of the final top netlist through all 36 chains with the PHY pins held idle through the shift (design review, A5); four-state reset runs of both benches on the final netlists (design review, L1) |
| `make clock-flat channels-top ir-flat` | the project's own checks across both levels: flat timing, clock insertion and skew, channel widths, static IR as the cells see it (this one reads both levels' sign-off runs) |
| `make budgets` | the partition budgets (`constraints/apg_slice.budgets.csv`) against the slice's SDC of both modes and against every slice copy's port paths in the flat timing, both modes at SS and FF; `make budgets-table` writes `doc/budgets.rst` from its results |
| `make flat-record` | `make clock-flat` on the current commit, then the flat timing record `runs/flat-timing.rst` from its logs |
| `make handoff` | the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC, budgets) of both levels under `build/handoff`, with a manifest of the run and commit behind each file, read back before it ends |
| `make picture-slice picture-top` | the layout pictures in `doc/images/` |

`build/` should be a link to a folder under `/var/cache`. Every result is rebuilt from the committed files; a stage
is redone when the content of one of its inputs changes.

The project needs the machine's `signoff` command (the sign-off), the four tools listed in `tools/README.rst`
(synthesis, place and route, four-state simulation, equivalence), Verilator, OpenROAD, KLayout, Python 3 with
pytest, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `apg_pkg.sv` holds the formats and the register map |
| `tb/` | slice and top testbenches, memory and PLL models, generated test cases in `tb/vectors/` |
| `model/` | the reference model of a slice, its assembler, the case generator and their tests |
| `views/` | PLL LEF and Liberty |
| `constraints/` | SDC per level and mode, and the slice's partition budgets |
| `flow/`, `mk/` | layout scripts, one per stage, the top's hand-off views, and their make fragments |
| `tools/` | everything that names the synthesis, layout, four-state simulation and equivalence tools |
| `scripts/` | the project's own checks: scan chains and shift, SLVT share, utilization, floorplan targets, channels, flat timing and clock, flat IR, partition budgets, the flow's DRC deck over a whole GDS or one window, the hand-off views and their read-back |
| `signoff/` | sign-off configurations, locked limits, the bump feed points and the pending list |
| `doc/` | specification, interface, integration notes, design review record, layout pictures |
| `runs/` | the table of runs, the recorded sign-off figures and the record of each run that decided something |
| `tests/` | tests of the views and checks, with their bad cases in `tests/cases/` |
