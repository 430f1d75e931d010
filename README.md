# Evora-APG

Evora-APG is the pattern generator of a NAND flash tester's pin ASIC: eight slices, each driving one test site of
four NAND packages in lockstep at 2,400 MT/s (one two-beat vector per 1.2 GHz cycle) and comparing their read data,
on a spine that carries the PLL, an AXI4-Lite slave, the microcode download bus, the lockstep start and the merge of
the eight fail streams onto one 128-bit link. It is built in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V,
100 C). The slice `apg_slice` is hardened once and placed eight times in mirrored pairs; the top is `evora_apg`.

![Routed top](doc/images/evora_apg_small.png)

## Targets

Figures come from a clean checkout of commit 71bb974 built and checked by `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12` (73 minutes, exit 0; sign-off runs `build/signoff/apg_slice` and `build/signoff/evora_apg`, every
own check on them). Its layouts are those of release 1.2 (c3cf3c2) byte for byte, so `runs/signoff.csv` is
unchanged.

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
| Static IR at most 2% on VDD and VDDPLL (0.6% slice, 1.4% top) | at 0.7 V, as sign-off solves (memories at view plus estimate): slice sign-off VDD 0.56%, VSS 0.54%; top sign-off VDD 0.82%, VSS 0.75%, VDDPLL 0.52%; flat over both levels with the slices' cells and the specification's memory and PLL load: VDD 0.918%, VSS 0.890%, VDDPLL 0.925% (bound with sign-off's load, not judged: 1.735%, 1.629%) | both sign-off runs; `make ir-flat` | met |
| The same at the slow corner (0.63 V, slow Liberty power, the specification's memory and PLL load) | flat: VDD 0.921%, VSS 1.060%, VDDPLL 1.141% (solved); bound with sign-off's load, not judged: 2.139%, 2.009%; worst slice point split 0.234% top + 0.641% slice (VDD) | `make ir-flat-ss`, `runs/top-ir.rst` | met |
| Slice utilization 62% | 62.3% (routed; the plan's definition; 2,038.6 um2 of cells, 63.2% and 2,133.1 before this release) | `make utilization-slice`, `runs/slice-area.rst` | met |
| Plain channels between slices at most 12 um | 10.368 um, all six | `make channels-top` | met |
| SLVT at most 25% of cells a level | slice 5.6%, top 5.4% | `make vt-slice vt-top` | met |
| Outline 4.5:1, fixed at RTL freeze | die 1,080 x 240.03 um (259,232 um2), slice 130.032 x 90.72 um (11,796.5 um2); both held as sign-off goals | sign-off goals | frozen at 881fe14 |
| PLL keep-out clean, no signal over the PLL, VDDPLL apart from VDD | sign-off grid, macros and routing pass; VDDPLL has its own bumps and straps | top sign-off | met |
| Cells, about 270,000 as placed (estimate) | 143,798 standard cells (slice 15,567 x 8, top 19,262), 174,964 with taps; synthesis 13,138 a slice and 9,129 at the top | `build/slice/7_route.rpt`, `build/top/8_eco.rpt` | `N_SLICES` = 8 |

## State

Release 1.3 is signed off at both levels: the record run of 71bb974 gives SIGNOFF PASS at `apg_slice` (28 checks)
and `evora_apg` (30), and `signoff run --release` on a clean checkout of 8a59e48 passes at both (29 and 31;
`runs/signoff-excerpts.rst`). Sign-off's own `ir` item stays as configured: 0.7 V, each memory at its view's figure
plus the estimate, above the specification's load at every memory. Every target is met and `signoff/pending` lists
no item; the flat IR at the slow corner, missed in release 1.2 with sign-off's memory load, meets 2% with the
specification's (`runs/top-ir.rst`). Closed: RTL, benches, scan, trees, grids, routing, GDS and views at both
levels, budgets, utilization, hand-off and own checks; review findings in `doc/design_review.rst`.

Weaknesses:

- the flat IR rests on the specification's memory and PLL estimates (the kit's memory views are placeholders);
- the slice's part of the flat drop at its worst cell (VDD 0.641% at 0.63 V) is above its 0.6% share;
- sign-off hold is thinner than in release 1.1: +5.7 ps (slice), +6.2 ps (top);
- at FF, 12 slice input pins see a slower edge than the budgets' BUFx4 gives (least margin 0.8 ps);
- no mode times `fail_data` into the merge registers on `tclk` (no capture-mode constraints);
- top mutants: 4 of 30 survive (bar 85%), 1 of 20 in control logic (bar 70%);
- the slice's reset gates (60.5 um2) stay; they are the next area step.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutants items at both levels, the flow at full size with the own checks, the early constraint checks, the model, view and check tests, both benches, and the top's scan shift simulation |
| `make test` | model tests and both benches only |
| `make signoff` | the base: every level from the committed files to GDS, sign-off of the slice and then the top, and `make own-checks`; then the ECO: `make eco`, its sign-off at both levels and `make own-checks-eco`; outside CI |
| `make route-slice slice-views slice-gds` | the slice to GDS, with its abstract and timing views |
| `make route-top top-gds` | the top to GDS around the slice's views; its ECO stage (`make eco-top`) repairs what misses on the extracted wires |
| `make own-checks` | every own check: scan chains and shift, SLVT share, utilization, floorplan targets, the slice's DRC deck, four-state reset simulations, equivalence, the four below, budgets; `make own-checks-eco` runs them on the ECO's layouts and runs into `build/eco/checks` |
| `make clock-flat channels-top ir-flat ir-flat-ss` | flat timing, clock insertion and skew and the forwarded clocks' windows; channels; flat IR at TT and SS from both levels' sign-off runs |
| `make budgets`, `make budgets-table` | the budgets against the slice's SDC and every copy's flat port paths; `doc/budgets.rst` |
| `make flat-record`, `make area-slice` | the records `runs/flat-timing.rst` and `runs/slice-area.rst` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and budgets of both levels of the ECO, the design handed off, in `build/handoff/eco` (the base's with `HANDOFF=base`, in `build/handoff/base`), with a manifest, read back |
| `make picture-slice picture-top` | the layout pictures in `doc/images/` |

`make signoff` runs every step even when one fails and exits 0 only when none failed: both sign-off verdicts are
PASS, or OPEN with every open item listed in `signoff/pending`, and every own check passes or reports a miss that
`signoff/pending` lists as 'open'. Exit 0 therefore does not by itself mean that every target is met, and a listed
miss whose check fails outright still fails (the clean-checkout run of 71bb974 ended with exit 0).

In `make ci`, tests that need the hand-off views or sign-off's IR runs skip with their reason. `build/` should be a
link to a folder under `/var/cache`; a stage is redone when the content of one of its inputs changes.

The project needs the machine's `signoff` command, which is its sign-off, and the four tools that `tools/README.rst`
lists with their versions and steps (synthesis, place and route, four-state simulation, equivalence); everything
that names them stands in `tools/`. It also needs Verilator, OpenROAD, KLayout, Python 3 with pytest, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/`, `tb/`, `model/` | RTL (one module per file), testbenches, the slice's reference model and assembler |
| `views/`, `constraints/` | PLL LEF and Liberty; SDC per level and mode, partition budgets |
| `flow/`, `mk/` | layout scripts, one per stage, and their make fragments |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, the pending list |
| `doc/` | specification, interface, integration notes, budgets, design review, pictures |
| `runs/` | run table, sign-off figures, run records, release record |
| `tests/` | tests of the views and checks, bad cases in `tests/cases/` |

## Releases

`runs/releases.rst` records releases 1.0 to 1.3, their runs, sign-off detail and before-and-after figures.
