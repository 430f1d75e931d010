# Evora-APG

Evora-APG is the pattern generator of a NAND flash tester's pin ASIC: eight slices, each driving one test site of
four NAND packages in lockstep at 2,400 MT/s (one two-beat vector per 1.2 GHz cycle) and comparing their read data,
on a spine that carries the PLL, an AXI4-Lite slave, the microcode download bus, the lockstep start and the merge of
the eight fail streams onto one 128-bit link. It is built in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V,
100 C). The slice `apg_slice` is hardened once and placed eight times in mirrored pairs; the top is `evora_apg`.

![Routed top](doc/images/evora_apg_small.png)

**Signed off at both levels**: one `make signoff` of a clean checkout of commit c3cf3c2 gives SIGNOFF PASS at
`apg_slice` (28 checks) and at `evora_apg` (30 checks), and `signoff run --release` passes at both levels (see
Release). The slice now meets its utilization (62.3%, within one point of 62%). One of the project's own checks
misses and is listed in `signoff/pending`: the flat static IR at the slow corner, VDD 2.139% and VSS 2.009% against
2% (`make ir-flat-ss`, new in this release; at the typical corner's 0.7 V, as sign-off solves, the same layouts read
1.735% and 1.629%). Every other own check passes: the partition budgets across all eight copies in both modes at SS
and FF, flat timing and clock across both levels, flat IR at the typical corner, channels, SLVT share, utilization,
scan shift and four-state reset simulations at both levels, equivalence of both final netlists, and the floorplan
targets.

RTL changes after the freeze, each with its review case as its reason (`doc/design_review.rst`): the PHY rows are
clocked from each slice's own forwarded clock (`phy_<n|s><p>_clk`, commit c3b5232 with `rtl/apg_clkbuf.sv`, second
review case 2), and test mode clamps the PHY outputs idle (the same commit, finding A5). Release 1.2 changes no RTL
and no testbench: its changes are in the layout scripts and the project's own checks.

## Targets

Figures come from the layouts of commit c3cf3c2 as `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12` builds them
from a clean checkout (build folder under `/var/cache`, 8 threads a layout stage, 85 minutes in all, the top's
sign-off 60 of them): the sign-off runs `build/signoff/apg_slice` and `build/signoff/evora_apg`, and the project's own
checks (`make own-checks`) on them. The run recorded `runs/signoff.csv` (commit fb054c6). In that run `make
ir-flat-ss` failed on the PLL's entry in its power list; the fixed check (f50f61e) was run on the same build at
fb054c6 and gives the figures below, as do `make flat-record`, `make budgets-table`, `make area-slice` and the
pictures, run there too. Logs are rebuilt under `build/`, which is never committed; `runs/runs.csv` lists the
layout runs and `runs/signoff.csv` the recorded sign-off figures.

| target (requirements) | measured | run | state |
|---|---|---|---|
| 1.2 GHz at SS 0.63 V 100 C with 5% OCV, slice | sign-off (extracted, both modes, SS/TT/FF): setup +20.2 ps, hold +5.7 ps (FF); routed: setup +17.9 ps, hold +8.2 ps | slice sign-off; `build/slice/7_route.rpt` | met |
| 1.2 GHz at SS with OCV, top | sign-off: setup +11.5 ps (functional, SS), hold +6.2 ps (shift mode, FF; +18.1 ps in functional mode at FF); routed after the ECO stage: setup +15.2 ps, hold +10.0 ps, 0 router violations | top sign-off; `build/top/8_eco.rpt` | met |
| Flat timing across both levels with extracted parasitics, PLL pins included | functional: setup +14.8 ps at SS, hold +8.2 ps at FF; shift: setup +766.9 ps at SS, hold +8.2 ps at FF | `make clock-flat`, `runs/flat-timing.rst` | met |
| PLL CFG/EN setup 120 ps and hold 40 ps to REFCLK, in flat timing | slack: setup +9565.7 ps (SS), hold +23.4 ps (FF); CLKOUT load 1.33 fF (SS) and 1.43 fF (FF) (at most 15) | `make clock-flat` | met |
| Clock insertion from the PLL output at most 650 ps, skew at most 120 ps across all slices and the spine | flat over both levels: insertion 547.8 ps (SS, late) and 342.7 ps (FF); global skew 59.8 ps (SS) and 44.4 ps (FF) | `make clock-flat` | met |
| PHY ports 290 ps, fail link 415 ps, AXI4-Lite 750 ps | constrained from the top's mean pclk arrival; met in both modes at every corner; each PHY row's and the fail-memory block's insertion and window in `doc/integration.rst` | top sign-off (slack, clocks, sdc); `make clock-flat` | met |
| Partition budgets that hold in both orientations | the slice's SDC follows the table (`make budgets-sdc`); all eight copies (four R0, four MX) within the budgets in both modes at SS and FF in the flat timing, least margin 0.8 ps (an input's slew against the budget's BUFx4); the top stands a buffer of its own beside every switching slice pin, at a site fixed by rule | `make budgets`, `doc/budgets.rst`, `runs/budgets.rst` | met |
| Sequencer next-instruction loop in one cycle, microcode read included | +65.2 ps on the routed slice (bank 1 read to bank 0 address) | `build/slice/7_route.loop.rpt` | met |
| Read data at the PHY port to the branch: at most 4 cycles | 4 | both benches, `FIGURE fail_to_branch_cycles` | met |
| 512 bits checked per cycle on 32 DUTs | 64 a slice, 512 at the top | benches, `FIGURE checked_bits_per_cycle` | met |
| One instruction a cycle | 0 bubbles | benches, `FIGURE seq_bubbles` | met |
| Static IR at most 2% on VDD and VDDPLL (0.6% slice, 1.4% top) | at 0.7 V, as sign-off solves: slice sign-off VDD 0.56%, VSS 0.54%; top sign-off VDD 0.82%, VSS 0.75%, VDDPLL 0.52%; flat over both levels with the slices' cells VDD 1.735%, VSS 1.629%, VDDPLL 0.520% | both sign-off runs; `make ir-flat` | met at 0.7 V |
| The same at the slow corner (0.63 V, slow Liberty power) | flat over both levels: VDD 2.139% and VSS 2.009% at the delay lines' register files beside the die's long edges; VDDPLL 0.642% | `make ir-flat-ss` | missed, listed |
| Slice utilization 62% | 62.3% (routed; the plan's definition; 2,038.6 um2 of cells, 63.2% and 2,133.1 before this release) | `make utilization-slice`, `runs/slice-area.rst` | met |
| Plain channels between slices at most 12 um | 10.368 um, all six | `make channels-top` | met |
| SLVT at most 25% of cells a level | slice 5.6%, top 5.4% | `make vt-slice vt-top` | met |
| Outline 4.5:1, fixed at RTL freeze | die 1,080 x 240.03 um (259,232 um2), slice 130.032 x 90.72 um (11,796.5 um2); both held as sign-off goals | sign-off goals | frozen at 881fe14 |
| PLL keep-out clean, no signal over the PLL, VDDPLL apart from VDD | sign-off grid, macros and routing pass; VDDPLL has its own bumps and straps | top sign-off | met |
| Cells, about 270,000 as placed (estimate) | 143,798 standard cells (slice 15,567 x 8, top 19,262), 174,964 with taps; synthesis 13,138 a slice and 9,129 at the top | `build/slice/7_route.rpt`, `build/top/8_eco.rpt` | `N_SLICES` = 8 |

`N_SLICES` is 8. Synthesis gives 13,138 cells a slice and 9,129 at the top, so eight slices come to about 144,000
cells as placed and four to about 80,000; eight is the nearer to the estimate of 270,000 and needs no cut in
function. The design is smaller than the estimate because the estimate assumed about 30,000 cells a slice; nothing
was added to reach it.

## Sign-off

Both levels are signed off by the machine's `signoff` command in the whole run of commit c3cf3c2:

| level | verdict | checks | main figures |
|---|---|---|---|
| `apg_slice` | SIGNOFF PASS | 28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable in a recording run | setup +20.2 ps, hold +5.7 ps; IR 0.56% (at most 0.6); 51.5 mW; 152,981 um of wire; coverage passes; mutants 100%, 100% in control logic |
| `evora_apg` | SIGNOFF PASS | 30 passed; frozen, antenna, faults and record not applicable in a recording run | setup +11.5 ps, hold +6.2 ps; IR 0.82% (at most 1.4); DRC 0 markers of 258 rules; LVS 0 shorts, 0 of 21,507 nets open; 425.1 mW; 389,178 um of wire; mutants 86.7%, 95% in control logic |

The check, failure and verdict lines of the runs are in `runs/signoff-excerpts.rst`, and their figures in
`runs/signoff.csv`. The top's worst hold is +6.2 ps in shift mode at FF, and the slice's +5.7 ps at FF: the slice's
hold repair now pads only the ends that miss its margin and repairs hold last on the extracted routes, to 8 ps in
the flow, which sign-off reads about 3 ps lower.

What the sign-off command does not measure is measured by the project's own scripts (`make own-checks`): flat timing
and clock across both levels, channels, SLVT share, utilization, flat IR at the typical and the slow corner, the
partition budgets, scan shift and four-state reset simulations, equivalence of both final netlists, and the
floorplan targets. All pass except the flat IR at the slow corner. The top's scan shift simulation passes: 36
chains, 19,090 bits, 0 errors, and 64 PHY control and output-enable ports at their idle levels through 2,361
samples.

`make signoff` runs every step even when one fails and ends with exit 0 only when none failed: both sign-off
verdicts are PASS, or OPEN with every open item listed in `signoff/pending`, and every own check passes or reports
a miss that `signoff/pending` lists as 'open' (the utilization check does so). Exit 0 therefore does not by itself
mean that every target is met; the verdict lines and the 'open' lines say which are. A listed miss whose check
fails outright still fails the target: the clean-checkout run of c3cf3c2 ended with exit 2 on `ir-flat-ss`.

In `make ci` the tests that need the hand-off views or both levels' sign-off IR runs skip, each with its reason,
because CI builds neither (`tests/test_handoff.py`, four tests of `tests/test_ir_flat.py`). A clean checkout of f8d3f53 passed
`.ci/run` in 59 minutes (122 tests passed, 5 skipped as above, 22 of 22 bench runs, the top's scan shift
simulation); the commits after it change the README and the sign-off excerpts only.

## Release

**Release 1.2** is the commit whose message begins "Release 1.2". Its sign-off verdicts come from `signoff run
--release` on a clean checkout of commit fb054c6 (the record commit; its layouts are those of c3cf3c2, rebuilt with
`make route-slice slice-views slice-gds route-top top-gds`), one level at a time:

| level | command | verdict |
|---|---|---|
| `apg_slice` | `signoff run signoff/apg_slice.toml --release -j 4 --out build/signoff/apg_slice_release` (16 minutes) | SIGNOFF PASS, 29 checks passed, the record among them |
| `evora_apg` | `signoff run signoff/evora_apg.toml --release -j 12 --out build/signoff/evora_apg_release` (59 minutes) | SIGNOFF PASS, 31 checks passed, the record and levels among them |

The release is signed off at both levels by the sign-off command, the slice meets its utilization, and the
partition budgets hold across the eight copies. One target that the command does not judge is missed, and the
release goes ahead with it open: the flat static IR at the slow corner (see Targets and `signoff/pending`). The
commits between fb054c6 and the release change documents and records, add the generator of the forwarded clocks'
tables (`scripts/clock_table.py`) with its test, and widen the top ECO stage's slew ladder with its test case
(`flow/top/eco.tcl`, `tests/cases/eco/tight_gap.sdc`). The released layouts' ECO stage finds nothing to repair, so
the ladder does not touch them: a clean-checkout build at f8d3f53 gave the same `build/top/8_eco.def`, byte for
byte. `make handoff` on the record build at fb054c6 writes 24 views, and its read-back finds 2 LEF and 9 Liberty
views in agreement; on that build `tests/test_ir_flat.py` and `tests/test_handoff.py` pass (10 tests), and
`tests/test_top_eco.py` passes (7 tests) with the ECO change.

Before and after this release (the slice's area record `runs/slice-area.rst` has the account by class):

| figure | release 1.1 (layouts of 75f9189) | release 1.2 (layouts of c3cf3c2) |
|---|---|---|
| slice cells, utilization | 16,383 cells, 2,133.1 um2, 63.2% | 15,567 cells, 2,038.6 um2, 62.3% |
| slice clock tree, hold cells | 69.1 um2, 72.8 um2 | 34.4 um2, 31.2 um2 |
| slice sign-off setup / hold | +17.6 / +11.4 ps | +20.2 / +5.7 ps |
| top sign-off setup / hold | +32.6 / +10.6 ps | +11.5 / +6.2 ps |
| flat functional setup (SS) / hold (FF) | +16.8 / +14.3 ps | +14.8 / +8.2 ps |
| pclk insertion (SS), skew (SS / FF) | 560.4 ps, 87.4 / 58.8 ps | 547.8 ps, 59.8 / 44.4 ps |
| flat IR VDD at 0.7 V / at 0.63 V | 1.736% / not run | 1.735% / 2.139% |
| SLVT, slice / top | 7.4% / 3.3% | 5.6% / 5.4% |

Release 1.1 (the commit whose message begins "Release 1.1") was signed off at both levels on the layouts of 75f9189
with the slice's utilization open; release 1.0 on those of dc09bc9.

## State

Closed: the RTL of every unit at full size (48 SRAMs at eight slices), both benches with their figures, coverage and
mutants at both levels, constraints for both modes at both levels, scan at both levels, the clock trees (the slice's
with its forwarded PHY clock and leaves aimed at sign-off's clock slew, the top's own pclk trunk with its gates
balanced against the free branches), the power grids with the IR split between the levels, routing and GDS at both
levels, the slice's abstract and timing views, an ECO stage on the routed top, the partition budgets with the top's
buffers beside the slice pins at sites fixed by rule, the slice's utilization, the hand-off views (`make handoff`),
whole sign-off of both levels, and the project's own checks across the levels. Review findings A1 to A5 and R1 to R4
and their runs are in `doc/design_review.rst`; the run records by class are listed in `runs/README.rst`.

Open, in `signoff/pending` with its figure and cause: the flat static IR at the slow corner, VDD 2.139% and VSS
2.009% against 2%. Two grid changes were tried on these layouts and did not serve: M8 and M9 at 2.0 um read 1.593%
at 0.7 V (about 1.96% at 0.63 V), but M8 at 2.0 um breaks its spacing rule at its 5.4 um pitch; M7 at 0.8 um left
99 router violations on the top. More bumps over the slices, or more M5/M6 over the register files in the slice's
grid, are the next steps.

Weaknesses:

- the slow-corner IR keeps the memories and the PLL at the specification's power estimates, which the kit's typical
  views serve at every corner;
- hold at sign-off is thinner than in release 1.1: +5.7 ps in the slice and +6.2 ps at the top (flat, +8.2 ps at
  FF), since the slice's hold repair no longer pads ends that meet its margin;
- the budgets' driver: at FF, 12 input pins over the eight copies see a slower edge at the first cells than the
  budget's BUFx4 from an ideal edge gives the slice alone; the check holds them to the BUFx4 fed by the same edge as
  the top's last cell, where the least margin is 0.8 ps;
- in shift mode no register samples `fail_data` (the north copies' figures come from the merge registers'
  unconditional data check, the south copies' are cut by the case analysis), and there is no capture-mode
  constraint set, so no mode times `fail_data` into the merge registers on `tclk`;
- mutants at the top: 4 of 30 survive (bar 85%) and 1 of 20 in control logic (bar 70%), each named in the run's
  report;
- the slice's reset gates (60.5 um2) stay: the specification gives every register the synchronous reset, and taking
  it off the data registers is the next area step if the slice must shrink further.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants items at both levels, the flow at full size with the project's own checks (flat timing and clock across both levels included), the early constraint checks, then the model, view and check tests and both benches (the tests of the layout checks need the routed layouts, so they come last), and the top's scan shift simulation |
| `make test` | model tests and both benches only |
| `make signoff` | every level from the committed files to GDS, the sign-off command on the slice and then on the top, and the project's own checks; it runs outside CI (85 minutes on this machine for commit c3cf3c2); its exit status is described under Sign-off |
| `make route-slice slice-views slice-gds` | the slice from RTL to GDS and its abstract and timing views (one session a corner) |
| `make route-top top-gds` | the top from RTL to GDS, around the slice's views and GDS; after routing, an ECO stage (`make eco-top`, `flow/top/eco.tcl`) repairs what still misses on the extracted wires (setup, hold, and slew with the ports' case analysis taken off) and lists its changes in `build/top/8_eco.eco.rpt` |
| `make own-checks` | the project's own checks on the built levels: scan chains, SLVT share, utilization, floorplan targets and the DRC deck over the whole slice GDS, scan shift and four-state reset simulations, equivalence of both final netlists, channels, flat timing and clock, flat IR at the typical and the slow corner, and the partition budgets |
| `make clock-flat channels-top ir-flat ir-flat-ss` | the project's own checks across both levels: flat timing, clock insertion and skew, the forwarded clocks' and the fail-memory block's windows, channel widths, static IR as the cells see it at the typical and at the slow corner (these two read both levels' sign-off runs) |
| `make area-slice` | the slice's standard-cell area by class at each stage of its flow (`scripts/area_account.py`, record in `runs/slice-area.rst`) |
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
