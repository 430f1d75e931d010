# Evora-APG

Evora-APG is the pattern generator of a NAND flash tester's pin ASIC: eight slices, each driving one test site of
four NAND packages in lockstep at 2,400 MT/s (one two-beat vector per 1.2 GHz cycle) and comparing their read data,
on a spine that carries the PLL, an AXI4-Lite slave, the microcode download bus, the lockstep start and the merge of
the eight fail streams onto one 128-bit link. It is built in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V,
100 C). The slice `apg_slice` is hardened once and placed eight times in mirrored pairs; the top is `evora_apg`.
Both levels carry spare cells in their base, and metal revision 1 is made on them as a metal-only ECO: that ECO,
`apg_slice_eco` and `evora_apg_eco`, is the design handed off. The top's base was laid out anew after release 1.5
(the PLL interface's test-mode enable, the pclk tree), and metal revision 1 made again on it by the same script.

![Routed top](doc/images/evora_apg_small.png)

## Targets

Figures come from a clean checkout of commit d29a4d7 built and checked by `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12` (192 minutes beside a CI run, exit 0; `runs/releases.rst`, "The top laid out anew"). They are the ECO's, the
design handed off. `runs/targets.rst` keeps every row in full, with the base's figures beside.

| target (requirements) | measured | run | state |
|---|---|---|---|
| 1.2 GHz at SS 0.63 V 100 C with 5% OCV, slice | sign-off: setup +20.5 ps, hold +5.5 ps; routed: setup +21.0 ps, hold +8.4 ps | slice sign-off; `build/eco/slice/7_eco.rpt` | met |
| 1.2 GHz at SS with OCV, top | sign-off: setup +13.4 ps, hold +3.4 ps (FF, test modes); routed: setup +14.0 ps, hold +4.5 ps, 0 router violations | top sign-off; `build/eco/top/8_eco.rpt` | met |
| Flat timing, both levels, extracted, PLL pins included | functional: setup +1.8 ps (SS), hold +8.4 ps (FF); shift and capture: setup +765.9 ps, hold +3.8 ps | `make own-checks-eco`, `runs/flat-timing.rst` | met |
| Scan shift and stuck-at capture at 100 MHz (`tclk`), both levels | sign-off: slice hold +5.5 ps; top hold +3.4 ps (FF); flat: setup +765.9 ps (SS), hold +3.8 ps (FF); capture as shift | sign-off runs; `make clock-flat` | met |
| PLL CFG/EN setup 120 ps, hold 40 ps to REFCLK | setup +9584.7 ps (SS), hold +24.3 ps (FF); CLKOUT load 1.29 fF (SS), 1.39 fF (FF), at most 15 | `make clock-flat` | met |
| Clock insertion at most 650 ps, skew at most 120 ps | insertion 483.1 ps (SS), 299.6 ps (FF); skew with OCV, common path pessimism removed: 94.3 ps (SS), 75.2 ps (FF) | `make clock-flat` | met |
| PHY ports 290 ps, fail link 415 ps, AXI4-Lite 750 ps | met in every mode at every corner, from the top's mean pclk arrival | top sign-off; `make clock-flat` | met |
| Partition budgets in both orientations | all eight copies, three modes, SS and FF; least margin 0.7 ps | `make budgets`, `runs/budgets.rst` | met |
| Sequencer loop in one cycle, microcode read included | +61.2 ps | `build/slice/7_route.loop.rpt` | met |
| PHY read data to branch: at most 4 cycles | 4 | benches, `FIGURE fail_to_branch_cycles` | met |
| 512 bits checked per cycle on 32 DUTs | 64 a slice, 512 at the top | benches, `FIGURE checked_bits_per_cycle` | met |
| One instruction a cycle | 0 bubbles | benches, `FIGURE seq_bubbles` | met |
| Static IR at most 2% on VDD and VDDPLL (0.6% slice, 1.4% top) | 0.7 V, sign-off: slice VDD 0.56%, top VDD 0.95%, VDDPLL 0.52%; flat: VDD 1.238%, VSS 0.963%, VDDPLL 0.925% | sign-off runs; `make ir-flat` | met |
| The same at 0.63 V | flat: VDD 1.235%, VSS 1.060%, VDDPLL 1.141% | `make ir-flat-ss`, `runs/top-ir.rst` | met |
| Slice utilization 62% | 62.7% | `make utilization-slice` | met |
| Channels between slices at most 12 um | 10.368 um | `make channels-top` | met |
| SLVT at most 25% of cells a level | slice 6.5%, top 2.4% | `make vt-slice vt-top` | met |
| Outline 4.5:1, fixed at RTL freeze | die 1,080 x 240.03 um, slice 130.032 x 90.72 um | sign-off goals | frozen at 881fe14 |
| PLL keep-out clean, no signal over it, VDDPLL apart | grid, macros and routing pass; VDDPLL has its own bumps and straps | top sign-off | met |
| Metal-only change | 0 cells added, removed, resized or moved; 26 nets rerouted (slice), 4 (top) | ECO sign-off, `runs/eco.rst` | met |
| Cells, about 270,000 as placed | 145,852 (slice 15,757 x 8, top 19,796) | `build/slice/7_route.rpt`, `build/top/8_eco.rpt` | `N_SLICES` = 8 |

## State

Signed off in three modes (functional, scan shift, stuck-at capture): the record run above gives SIGNOFF PASS at
`apg_slice` (28 checks), `evora_apg` (30), `apg_slice_eco` (29) and `evora_apg_eco` (31), and every own check
passes. It is not a release: no `signoff run --release` was run on these layouts (release 1.5's top is replaced).
Review findings are in `doc/design_review.rst`. CI: 27.4 minutes alone at release 1.5 (`runs/ci-time.rst`), 52
beside the record run at 885a36e. Open: `signoff/pending` lists no item, and
the weaknesses below stay (each explained in `runs/releases.rst`):

- top hold at FF in the test modes is thin (+3.4 ps, `fail_ready` to the fail link's output registers, whose clock
  `fail_ready`'s functional setup needs late: flat +1.8 ps at SS);
- leaving test mode needs one `refclk` edge while `rst_n` is low, or the PLL briefly sees its old enable;
- the ECO stage's slew round with 30% in hand leaves six pins 0.5 ps over (an expected test failure);
- the flat IR rests on the specification's memory and PLL estimates;
- the slice's part of the flat drop at its worst cell (VDD 0.637%, VSS 0.608% at 0.63 V) is above its 0.6% share;
- the ECO changes every signal mask up to M6 (slice), M7 (top);
- changed logic is found by simulation and proved only by equivalence afterwards;
- the four spare registers in use are off the scan chains;
- slice hold is thin: +5.5 ps at sign-off, 0.7 ps budget margin on input slews at FF;
- in test mode the clamp holds the south copies' `fail_data` merge arms constant, unobservable by capture;
- top mutants: 4 of 30 survive, 1 of 20 in control logic (one verdict moves between runs, `runs/ci-time.rst`);
- the slice's reset gates (60.5 um2) stay.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutants items at both levels and the ECO's lock, design and bench, the flow at full size with the own checks, the early constraint checks, the tests (3 pytest workers), the top's scan shift simulation |
| `make signoff` | the base: every level from the committed files to GDS, sign-off of the slice and then the top, and `make own-checks`; then the ECO: `make eco`, its sign-off at both levels and `make own-checks-eco`; outside CI |
| `make route-slice slice-views slice-gds` | the slice to GDS, with its abstract and timing views |
| `make route-top top-gds` | the top to GDS around the slice's views; its ECO stage (`make eco-top`) balances the clock tree and mends what misses on the extracted wires |
| `make eco-src`, `make eco` | the patched copy of the sources in `build/eco/src`; the metal-only ECO of both levels on the base's spares in `build/eco` |
| `make own-checks` | every own check: scan chains and shift, SLVT share, utilization, floorplan targets, the slice's DRC deck, four-state reset simulations, equivalence, the four below, budgets; `make own-checks-eco` runs them on the ECO's layouts and runs into `build/eco/checks` |
| `make clock-flat channels-top ir-flat ir-flat-ss` | flat timing, clock insertion and skew and the forwarded clocks' windows; channels; flat IR at TT and SS from both levels' sign-off runs |
| `make budgets`, `make budgets-table` | the budgets against the slice's SDC and every copy's flat port paths; `doc/budgets.rst` |
| `make flat-record`, `make area-slice` | the records `runs/flat-timing.rst` and `runs/slice-area.rst` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and budgets of both levels of the ECO in `build/handoff/eco` (the base's with `HANDOFF=base`, in `build/handoff/base`), with a manifest, read back |
| `make picture-slice picture-top` | the layout pictures in `doc/images/` |

`make signoff` runs every step even when one fails and exits 0 only when none failed: every sign-off verdict is
PASS, or OPEN with each open item in `signoff/pending`, and every own check passes or reports a miss listed there
as 'open'. Exit 0 alone does not mean every target is met.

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

`runs/releases.rst` records releases 1.0 to 1.5 and the top laid out anew after 1.5: runs, sign-off detail, figures.
