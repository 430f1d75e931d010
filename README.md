# Evora-APG

Evora-APG is the pattern generator of a NAND flash tester's pin ASIC: eight slices, each driving one test site of
four NAND packages in lockstep at 2,400 MT/s (one two-beat vector per 1.2 GHz cycle) and comparing their read data,
on a spine that carries the PLL, an AXI4-Lite slave, the microcode download bus, the lockstep start and the merge of
the eight fail streams onto one 128-bit link. It is built in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V,
100 C). The slice `apg_slice` is hardened once and placed eight times in mirrored pairs; the top is `evora_apg`.
Both levels carry spare cells in their base, and metal revision 1 is made on them as a metal-only ECO: that ECO,
`apg_slice_eco` and `evora_apg_eco`, is the design handed off.

![Routed top](doc/images/evora_apg_small.png)

## Targets

Figures come from a clean checkout of commit 314e826 built and checked by `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12` (92 minutes; `runs/releases.rst`, Release 1.4). Release 1.5 rebuilt the same layouts (identical
DEFs) and adds the capture mode from its own runs (`runs/capture.rst`, Release 1.5). They are the ECO's, the design
handed off. `runs/targets.rst` keeps every row in full, with the base's figures beside.

| target (requirements) | measured | run | state |
|---|---|---|---|
| 1.2 GHz at SS 0.63 V 100 C with 5% OCV, slice | sign-off: setup +20.5 ps, hold +5.5 ps; routed: setup +21.0 ps, hold +8.4 ps | slice sign-off; `build/eco/slice/7_eco.rpt` | met |
| 1.2 GHz at SS with OCV, top | sign-off: setup +12.8 ps, hold +15.0 ps; routed: setup +1.5 ps, hold +14.4 ps, 0 router violations | top sign-off; `build/eco/top/8_eco.eco.rpt` | met |
| Flat timing, both levels, extracted, PLL pins included | functional: setup +1.5 ps (SS), hold +8.4 ps (FF); shift and capture: setup +765.8 ps, hold +8.4 ps | `make own-checks-eco`, `runs/flat-timing.rst` | met |
| Scan shift and stuck-at capture at 100 MHz (`tclk`), both levels | capture, sign-off: slice setup +1448.4 ps, hold +5.5 ps; top setup +766.3 ps, hold +15.0 ps; flat: setup +765.8 ps (SS), hold +8.4 ps (FF); as shift | release 1.5 sign-off runs; `make clock-flat` | met |
| PLL CFG/EN setup 120 ps, hold 40 ps to REFCLK | setup +9621.4 ps (SS), hold +23.3 ps (FF); CLKOUT load 1.29 fF (SS), 1.39 fF (FF), at most 15 | `make clock-flat` | met |
| Clock insertion at most 650 ps, skew at most 120 ps | insertion 544.1 ps (SS), 340.2 ps (FF); skew 79.3 ps (SS), 55.3 ps (FF) | `make clock-flat` | met |
| PHY ports 290 ps, fail link 415 ps, AXI4-Lite 750 ps | met in every mode at every corner, from the top's mean pclk arrival | top sign-off; `make clock-flat` | met |
| Partition budgets in both orientations | all eight copies, three modes, SS and FF; least margin 0.6 ps | `make budgets`, `runs/budgets.rst` | met |
| Sequencer loop in one cycle, microcode read included | +61.2 ps | `build/slice/7_route.loop.rpt` | met |
| PHY read data to branch: at most 4 cycles | 4 | benches, `FIGURE fail_to_branch_cycles` | met |
| 512 bits checked per cycle on 32 DUTs | 64 a slice, 512 at the top | benches, `FIGURE checked_bits_per_cycle` | met |
| One instruction a cycle | 0 bubbles | benches, `FIGURE seq_bubbles` | met |
| Static IR at most 2% on VDD and VDDPLL (0.6% slice, 1.4% top) | 0.7 V, sign-off: slice VDD 0.56%, top VDD 0.75%, VDDPLL 0.52%; flat: VDD 0.874%, VSS 0.973%, VDDPLL 0.925% | sign-off runs; `make ir-flat` | met |
| The same at 0.63 V | flat: VDD 0.874%, VSS 1.060%, VDDPLL 1.141% | `make ir-flat-ss`, `runs/top-ir.rst` | met |
| Slice utilization 62% | 62.7% | `make utilization-slice` | met |
| Channels between slices at most 12 um | 10.368 um | `make channels-top` | met |
| SLVT at most 25% of cells a level | slice 6.5%, top 3.8% | `make vt-slice vt-top` | met |
| Outline 4.5:1, fixed at RTL freeze | die 1,080 x 240.03 um, slice 130.032 x 90.72 um | sign-off goals | frozen at 881fe14 |
| PLL keep-out clean, no signal over it, VDDPLL apart | grid, macros and routing pass; VDDPLL has its own bumps and straps | top sign-off | met |
| Metal-only change | 0 cells added, removed, resized or moved; 26 nets rerouted (slice), 4 (top) | ECO sign-off, `runs/eco.rst` | met |
| Cells, about 270,000 as placed | 145,830 (slice 15,757 x 8, top 19,774) | `build/slice/7_route.rpt`, `build/top/8_eco.rpt` | `N_SLICES` = 8 |

## State

Release 1.5 is signed off in three modes (functional, scan shift, stuck-at capture): `signoff run --release` on a
clean checkout of e8f879e gives SIGNOFF PASS at `apg_slice` (29 checks), `apg_slice_eco` (30), `evora_apg` (31)
and `evora_apg_eco` (32). Closed: RTL, benches, scan, trees, grids, routing, GDS and views at both levels,
budgets, utilization, hand-off, spares, the ECO and the own checks; review findings in `doc/design_review.rst`. CI
alone: 27.4 minutes at the release commit (`runs/ci-time.rst`). Open: `signoff/pending` lists no item, and the weaknesses below stay
(each explained in `runs/releases.rst`, Releases 1.4 and 1.5):

- the flat IR rests on the specification's memory and PLL estimates;
- the slice's part of the flat drop at its worst cell (VDD 0.637%, VSS 0.608% at 0.63 V) is above its 0.6% share;
- the ECO costs the top's changed end 72 ps of flow slack and changes every signal mask up to M6 (slice), M7 (top);
- changed logic is found by simulation and proved only by equivalence afterwards;
- the four spare registers in use are off the scan chains;
- slice hold is thin: +5.5 ps at sign-off, 0.6 ps budget margin on input slews at FF;
- in test mode the clamp holds the south copies' `fail_data` arms of the merge constant, so a capture pulse cannot observe them;
- top mutants: 3 or 4 of 30 survive (one verdict moves between runs, `runs/ci-time.rst`), 1 of 20 in control logic;
- the slice's reset gates (60.5 um2) stay.
- release 1.5 has no whole `make signoff` run of its own: its layouts are release 1.4's, whose record run stands.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutants items at both levels, the ECO configurations' lock, design and bench, the flow at full size with the own checks, the early constraint checks, the model, view and check tests (3 pytest workers), and the top's scan shift simulation; the benches run once, as sign-off's bench items |
| `make test` | model tests and both benches only |
| `make signoff` | the base: every level from the committed files to GDS, sign-off of the slice and then the top, and `make own-checks`; then the ECO: `make eco`, its sign-off at both levels and `make own-checks-eco`; outside CI |
| `make route-slice slice-views slice-gds` | the slice to GDS, with its abstract and timing views |
| `make route-top top-gds` | the top to GDS around the slice's views; its repair stage (`make eco-top`) mends what misses on the extracted wires |
| `make eco-src`, `make eco` | the patched copy of the sources in `build/eco/src`; the metal-only ECO of both levels on the base's spares in `build/eco` |
| `make own-checks` | every own check: scan chains and shift, SLVT share, utilization, floorplan targets, the slice's DRC deck, four-state reset simulations, equivalence, the four below, budgets; `make own-checks-eco` runs them on the ECO's layouts and runs into `build/eco/checks` |
| `make clock-flat channels-top ir-flat ir-flat-ss` | flat timing, clock insertion and skew and the forwarded clocks' windows; channels; flat IR at TT and SS from both levels' sign-off runs |
| `make budgets`, `make budgets-table` | the budgets against the slice's SDC and every copy's flat port paths; `doc/budgets.rst` |
| `make flat-record`, `make area-slice` | the records `runs/flat-timing.rst` and `runs/slice-area.rst` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and budgets of both levels of the ECO in `build/handoff/eco` (the base's with `HANDOFF=base`, in `build/handoff/base`), with a manifest, read back |
| `make picture-slice picture-top` | the layout pictures in `doc/images/` |

`make signoff` runs every step even when one fails and exits 0 only when none failed: both sign-off verdicts are
PASS, or OPEN with every open item listed in `signoff/pending`, and every own check passes or reports a miss that
`signoff/pending` lists as 'open'. Exit 0 therefore does not by itself mean that every target is met, and a listed
miss whose check fails outright still fails.

In `make ci`, tests that need the hand-off views or sign-off's IR runs skip with their reason. `build/` should be a
link to a folder under `/var/cache`; a stage is redone when the content of one of its inputs changes.

The project needs the machine's `signoff` command, which is its sign-off, and the four tools that `tools/README.rst`
lists with their versions and steps (synthesis, place and route, four-state simulation, equivalence). It also needs
Verilator, OpenROAD, KLayout, Python 3 with pytest and pytest-xdist, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/`, `tb/`, `model/` | SystemVerilog RTL (one module per file), testbenches, the slice's reference model and assembler |
| `views/`, `constraints/` | PLL LEF and Liberty; SDC per level and mode, partition budgets |
| `flow/`, `mk/` | the Tcl flow, one script per stage with checkpoints, and its make fragments |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, the pending list |
| `doc/` | specification, interface, integration notes, budgets, design review, pictures |
| `runs/` | run table, full targets table, sign-off figures, run records, release record |
| `tests/` | tests of the views and checks, bad cases in `tests/cases/` |

## Releases

`runs/releases.rst` records releases 1.0 to 1.5, their runs, sign-off detail and before-and-after figures.
