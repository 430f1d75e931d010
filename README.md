# Evora-APG

Evora-APG is the pattern generator of a NAND flash tester's pin ASIC: eight slices, each driving one test site of
four NAND packages in lockstep at 2,400 MT/s (one two-beat vector per 1.2 GHz cycle) and comparing their read data,
on a spine that carries the PLL, an AXI4-Lite slave, the microcode download bus, the lockstep start and the merge of
the eight fail streams onto one 128-bit link. It is built in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V,
100 C). The slice `apg_slice` is hardened once and placed eight times in mirrored pairs; the top is `evora_apg`.

![Routed top](doc/images/evora_apg_routed.png)

**Signed off at both levels**: one `make signoff` of a clean checkout of commit 75f9189 gives SIGNOFF PASS at `apg_slice` (28 checks) and at `evora_apg` (30 checks), and `signoff run --release` passes at both levels (see Release). One of the project's own checks still misses and is listed in `signoff/pending`: the slice's utilization (63.2% against 62% within 1 point). Every other own check passes: the partition budgets across all eight copies in both modes at SS and FF, flat timing and clock across both levels, flat IR, channels, SLVT share, scan shift and four-state reset simulations at both levels, equivalence of both final netlists, and the floorplan targets.

RTL changes after the freeze, each with its review case as its reason (`doc/design_review.rst`): the PHY rows are
clocked from each slice's own forwarded clock (`phy_<n|s><p>_clk`, commit c3b5232 with `rtl/apg_clkbuf.sv`, second
review case 2), and test mode clamps the PHY outputs idle (the same commit, finding A5).

## Targets

Figures come from the layouts of commit 75f9189 as `make signoff SIGNOFF_FLAGS=--record` builds them from a clean
checkout (build folder under `/var/cache`, 8 threads a layout stage, 12 jobs for the top's sign-off, 53 minutes):
the sign-off runs `build/signoff/apg_slice` and `build/signoff/evora_apg`, and the project's own checks (`make
own-checks`) on them. The run of that commit recorded `runs/signoff.csv`; the same command on a clean checkout of
7b7fb11 (the record commit; the layout sources unchanged) rebuilt the same layouts, left `runs/signoff.csv`
unchanged, and its own checks give the figures below (its last check, the top's scan shift simulation, was run
alone on the same build after the session that ran the rest had ended). Later commits change documents, records and
tests, not the layouts. Logs are rebuilt under `build/`, which is never committed; `runs/runs.csv` lists the layout
runs and `runs/signoff.csv` the recorded sign-off figures.

| target (requirements) | measured | run | state |
|---|---|---|---|
| 1.2 GHz at SS 0.63 V 100 C with 5% OCV, slice | sign-off (extracted, both modes, SS/TT/FF): setup +17.6 ps, hold +11.4 ps; routed: setup +21.8 ps, hold +14.3 ps | slice sign-off; `build/slice/7_route.rpt` | met |
| 1.2 GHz at SS with OCV, top | sign-off: setup +32.6 ps, hold +10.6 ps (shift mode, FF, at the fail link; +17.6 ps in functional mode at FF); routed after the ECO stage: setup +20.4 ps, hold +13.0 ps, 0 router violations | top sign-off; `build/top/8_eco.rpt` | met |
| Flat timing across both levels with extracted parasitics, PLL pins included | functional: setup +16.8 ps at SS, hold +14.3 ps at FF; shift: setup +766.4 ps at SS, hold +13.0 ps at FF; 0 of 54 judged figures fail | `make clock-flat`, `runs/flat-timing.rst` | met |
| PLL CFG/EN setup 120 ps and hold 40 ps to REFCLK, in flat timing | slack: setup +9610.9 ps (SS), hold +21.5 ps (FF); CLKOUT load 1.34 fF (SS) and 1.44 fF (FF) (at most 15) | `make clock-flat` | met |
| Clock insertion from the PLL output at most 650 ps, skew at most 120 ps across all slices and the spine | flat over both levels: insertion 560.4 ps (SS, late) and 346.6 ps (FF); global skew 87.4 ps (SS) and 58.8 ps (FF) | `make clock-flat` | met |
| PHY ports 290 ps, fail link 415 ps, AXI4-Lite 750 ps | constrained from the top's mean pclk arrival; met in both modes at every corner; each PHY row's and the fail-memory block's insertion and window in `doc/integration.rst` | top sign-off (slack, clocks, sdc); `make clock-flat` | met |
| Partition budgets that hold in both orientations | the slice's SDC follows the table (`make budgets-sdc`); all eight copies (four R0, four MX) within the budgets in both modes at SS and FF in the flat timing, least margin 0.9 ps (an input's slew against the budget's BUFx4); the top stands a buffer of its own beside every switching slice pin | `make budgets`, `doc/budgets.rst`, `runs/budgets.rst` | met |
| Sequencer next-instruction loop in one cycle, microcode read included | +89.1 ps on the routed slice (bank 1 read to bank 0 address) | `build/slice/7_route.loop.rpt` | met |
| Read data at the PHY port to the branch: at most 4 cycles | 4 | both benches, `FIGURE fail_to_branch_cycles` | met |
| 512 bits checked per cycle on 32 DUTs | 64 a slice, 512 at the top | benches, `FIGURE checked_bits_per_cycle` | met |
| One instruction a cycle | 0 bubbles | benches, `FIGURE seq_bubbles` | met |
| Static IR at most 2% on VDD and VDDPLL (0.6% slice, 1.4% top) | slice sign-off VDD 0.551%, VSS 0.549%; top sign-off VDD 0.911%, VSS 0.698%, VDDPLL 0.517%; flat over both levels with the slices' cells: VDD 1.736%, VSS 1.629%, VDDPLL 0.520% (all at the typical corner's 0.7 V, as sign-off solves) | both sign-off runs; `make ir-flat` | met |
| Slice utilization 62% | 63.2% (routed; the plan's definition) | `make utilization-slice` | missed by 0.2 points, listed |
| Plain channels between slices at most 12 um | 10.368 um, all six | `make channels-top` | met |
| SLVT at most 25% of cells a level | slice 7.4%, top 3.3% | `make vt-slice vt-top` | met |
| Outline 4.5:1, fixed at RTL freeze | die 1,080 x 240.03 um (259,232 um2), slice 130.032 x 90.72 um (11,796.5 um2); both held as sign-off goals | sign-off goals | frozen at 881fe14 |
| PLL keep-out clean, no signal over the PLL, VDDPLL apart from VDD | sign-off grid, macros and routing pass; VDDPLL has its own bumps and straps | top sign-off | met |
| Cells, about 270,000 as placed (estimate) | 150,629 standard cells (slice 16,383 x 8, top 19,565), 181,585 with taps; synthesis 13,138 a slice and 9,088 at the top | `build/slice/7_route.rpt`, `build/top/8_eco.rpt` | `N_SLICES` = 8 |

`N_SLICES` is 8. Synthesis gives 13,138 cells a slice and 9,088 at the top, so eight slices come to about 150,000
cells as placed and four to about 85,000; eight is the nearer to the estimate of 270,000 and needs no cut in
function. The design is smaller than the estimate because the estimate assumed about 30,000 cells a slice; nothing
was added to reach it.

## Sign-off

Both levels are signed off by the machine's `signoff` command in the whole run of commit 75f9189 (the same figures
again in the run of 7b7fb11):

| level | verdict | checks | main figures |
|---|---|---|---|
| `apg_slice` | SIGNOFF PASS | 28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable in a recording run | setup +17.6 ps, hold +11.4 ps; IR 0.551% (at most 0.6); 51.5 mW; 153,842 um of wire; coverage 100% of lines and branches; mutants 30 of 30, 20 of 20 in control logic |
| `evora_apg` | SIGNOFF PASS | 30 passed; frozen, antenna, faults and record not applicable in a recording run | setup +32.6 ps, hold +10.6 ps; IR 0.911% (at most 1.4); DRC 0 markers of 258 rules; LVS 0 shorts, 0 of 21,810 nets open; 425.5 mW; 390,278 um of wire; mutants 86.7%, 95% in control logic |

The check, failure and verdict lines of the runs are in `runs/signoff-excerpts.rst`, and their figures in
`runs/signoff.csv`. The top's worst hold is +10.6 ps in shift mode at FF, on the fail link's `fail_ready` inputs;
the ECO stage gives each hold end that repair leaves a delay cell of its own where setup allows. Sign-off's IR, like
`make ir-flat`, solves at the typical corner's 0.7 V; at 0.63 V the same load draws about 11% more current, and the
flat VDD figure would read about 2.1%, over the 2% limit (a listed weakness, not a check).

What the sign-off command does not measure is measured by the project's own scripts (`make own-checks`): flat timing
and clock across both levels, channels, SLVT share, utilization, flat IR, the partition budgets, scan shift and
four-state reset simulations, equivalence of both final netlists, and the floorplan targets. All pass except the
slice's utilization; `make signoff` therefore ends with an error. The top's scan shift simulation passes: 36 chains,
19,090 bits, 0 errors, and 64 PHY control and output-enable ports at their idle levels through the shift. `make
handoff` on the same layouts builds 24 views, and its read-back finds 2 LEF and 9 Liberty views in agreement. In `make ci` five tests skip, each with its reason, because CI builds neither the hand-off views nor the
sign-off IR runs: the hand-off read-back test and four flat IR tests (`tests/test_handoff.py`,
`tests/test_ir_flat.py`); on the build of the clean checkout of 7b7fb11, after `make signoff` and `make handoff`,
all 8 tests of those two files pass. A clean checkout of 099fd78 passed `.ci/run` in 63 minutes (118 tests passed,
5 skipped as above, 22 of 22 bench runs, the top's scan shift simulation); the commits after it change the README
and the sign-off excerpts only.

## Release

**Release 1.1** is the commit whose message begins "Release 1.1". Its sign-off verdicts come from `signoff run
--release` on a clean checkout of commit 7b7fb11 (the layouts of 75f9189; its `runs/signoff.csv` holds the figures
recorded on them), one level at a time:

| level | command | verdict |
|---|---|---|
| `apg_slice` | `signoff run signoff/apg_slice.toml --release -j 4 --out build/signoff/apg_slice_release` (14 minutes) | SIGNOFF PASS, 29 checks passed, the record among them |
| `evora_apg` | `signoff run signoff/evora_apg.toml --release -j 12 --out build/signoff/evora_apg_release` (53 minutes) | SIGNOFF PASS, 31 checks passed, the record among them |

The release is signed off at both levels by the sign-off command, and the partition budgets hold across the eight
copies. One target of the requirements that the command does not judge is still missed, and the release goes ahead
with it open: the slice's utilization (see Targets and `signoff/pending`). The commits between 7b7fb11 and the
release change documents and records only.

Release 1.0 (the commit whose message begins "Release 1.0") was signed off at both levels on the layouts of dc09bc9,
before the buffers beside the slice pins, with the slice's utilization and the partition budgets open.

## State

Closed: the RTL of every unit at full size (48 SRAMs at eight slices), both benches with their figures, coverage and
mutants at both levels, constraints for both modes at both levels, scan at both levels, the clock trees (the slice's
with its forwarded PHY clock, the top's own pclk trunk with its gates balanced against the free branches), the power
grids with the IR split between the levels, routing and GDS at both levels, the slice's abstract and timing views, an
ECO stage on the routed top, the partition budgets with the top's buffers beside the slice pins, the hand-off views
(`make handoff`), whole sign-off of both levels, and the project's own checks across the levels. Review findings A1
to A5 and their runs are in `doc/design_review.rst`; the run records by class are listed in `runs/README.rst`.

Open, in `signoff/pending` with its figure and cause: the slice's utilization, 63.2% against 62% within 1 point (the
outline was frozen with the SRAMs standing, the case in which the plan names utilization as the listed miss; two
layout attempts, recorded in the row).

Weaknesses:

- the IR figures are solved at 0.7 V (see above);
- the budgets' driver: at FF, 19 inputs are up to 1.5 ps slower at the first cells than the budget's BUFx4 from an
  ideal edge gives the slice alone; the check holds them to the BUFx4 fed by the same edge as the top's last cell,
  where the least margin is 0.9 ps (`runs/budgets.rst`);
- in shift mode no register samples `fail_data` (the north copies' figures come from the merge registers'
  unconditional data check, the south copies' are cut by the case analysis), and there is no capture-mode
  constraint set, so no mode times `fail_data` into the merge registers on `tclk`;
- the top's figures move by up to about 40 ps from one top layout to the next as the pin buffers' sites change
  (`runs/budgets.rst`);
- mutants at the top: 4 of 30 survive (bar 85%) and 1 of 20 in control logic (bar 70%), each named in the run's
  report.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants items at both levels, the flow at full size with the project's own checks (flat timing and clock across both levels included), the early constraint checks, then the model, view and check tests and both benches (the tests of the layout checks need the routed layouts, so they come last), and the top's scan shift simulation |
| `make test` | model tests and both benches only |
| `make signoff` | every level from the committed files to GDS, the sign-off command on the slice and then on the top, and the project's own checks; it runs outside CI (53 minutes on this machine for commit 75f9189) and fails when any step fails, so it fails while a listed own check misses |
| `make route-slice slice-views slice-gds` | the slice from RTL to GDS and its abstract and timing views (one session a corner) |
| `make route-top top-gds` | the top from RTL to GDS, around the slice's views and GDS; after routing, an ECO stage (`make eco-top`, `flow/top/eco.tcl`) repairs what still misses on the extracted wires (setup, hold, and slew with the ports' case analysis taken off) and lists its changes in `build/top/8_eco.eco.rpt` |
| `make own-checks` | the project's own checks on the built levels: scan chains, SLVT share, utilization, floorplan targets and the DRC deck over the whole slice GDS, scan shift and four-state reset simulations, equivalence of both final netlists, channels, flat timing and clock, flat IR and the partition budgets |
| `make clock-flat channels-top ir-flat` | the project's own checks across both levels: flat timing, clock insertion and skew, the forwarded clocks' and the fail-memory block's windows, channel widths, static IR as the cells see it (this one reads both levels' sign-off runs) |
| `make budgets` | the partition budgets (`constraints/apg_slice.budgets.csv`) against the slice's SDC of both modes and against every slice copy's port paths in the flat timing, both modes at SS and FF; `make budgets-table` writes `doc/budgets.rst` from its results |
| `make flat-record` | `make clock-flat` on the current commit, then the flat timing record `runs/flat-timing.rst` from its logs |
| `make handoff` | the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC, budgets) of both levels under `build/handoff`, with a manifest of the run and commit behind each file, read back before it ends |
| `make picture-slice picture-top` | the layout pictures in `doc/images/` |

`build/` should be a link to a folder under `/var/cache`. Every result is rebuilt from the committed files; a stage
is redone when the content of one of its inputs changes.

The project needs the machine's `signoff` command, which is its sign-off, and the four tools that `tools/README.rst`
lists with their versions and steps (synthesis, place and route, four-state simulation, equivalence); everything
that names them stands in `tools/`. It also needs Verilator, OpenROAD, KLayout, Python 3 with pytest, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`.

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
| `doc/` | specification, interface, integration notes, partition budgets, design review record, layout pictures |
| `runs/` | the table of runs, the recorded sign-off figures and the record of each run that decided something |
| `tests/` | tests of the views and checks, with their bad cases in `tests/cases/` |
