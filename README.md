# Evora-APG

Evora-APG is the pattern generator of a NAND flash tester's pin ASIC: eight slices, each driving one test site of
four NAND packages in lockstep at 2,400 MT/s (one two-beat vector per 1.2 GHz cycle) and comparing their read data,
on a spine that carries the PLL, an AXI4-Lite slave, the microcode download bus, the lockstep start and the merge of
the eight fail streams onto one 128-bit link. It is built in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V,
100 C). The slice `apg_slice` is hardened once and placed eight times in mirrored pairs; the top is `evora_apg`. Both
levels carry spare cells in their base, and metal revision 1 (the specification's section of that name) is made
on them as a metal-only ECO: that ECO, `apg_slice_eco` and `evora_apg_eco`, is the design handed off.

![Routed top](doc/images/evora_apg_small.png)

## Targets

Figures come from a clean checkout of commit 314e826 built and checked by `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12` (92 minutes; runs `build/signoff/{apg_slice,evora_apg,apg_slice_eco,evora_apg_eco}` and the own
checks of both designs; `runs/releases.rst`, Release 1.4). They are the ECO's, the design handed off; where the ECO
left a figure as the base had it, the base's run gives the same figure, and the base's own figures stand beside.

| target (requirements) | measured | run | state |
|---|---|---|---|
| 1.2 GHz at SS 0.63 V 100 C with 5% OCV, slice | sign-off (extracted, both modes, SS/TT/FF): setup +20.5 ps, hold +5.5 ps (base +22.1, +5.3); routed: setup +21.0 ps, hold +8.4 ps, before and after the ECO | slice sign-off; `build/eco/slice/7_eco.rpt` | met |
| 1.2 GHz at SS with OCV, top | sign-off: setup +12.8 ps, on the ECO's changed end (base +21.8), hold +15.0 ps (base +14.8); routed: setup +1.5 ps after the ECO (+14.1 before), hold +14.4 ps, 0 router violations | top sign-off; `build/eco/top/8_eco.eco.rpt` | met |
| Flat timing across both levels with extracted parasitics, PLL pins included | functional: setup +1.5 ps at SS (`u_axil.rdata_q[8]`; base +11.2), hold +8.4 ps at FF; shift: setup +765.8 ps at SS, hold +8.4 ps at FF | `make own-checks-eco`, `runs/flat-timing.rst` (base) | met |
| PLL CFG/EN setup 120 ps and hold 40 ps to REFCLK, in flat timing | slack: setup +9621.4 ps (SS), hold +23.3 ps (FF); CLKOUT load 1.29 fF (SS) and 1.39 fF (FF) (at most 15) | `make clock-flat` | met |
| Clock insertion from the PLL output at most 650 ps, skew at most 120 ps across all slices and the spine | flat over both levels: insertion 544.1 ps (SS, late) and 340.2 ps (FF); global skew 79.3 ps (SS) and 55.3 ps (FF); the ECO leaves the trees as they are | `make clock-flat` | met |
| PHY ports 290 ps, fail link 415 ps, AXI4-Lite 750 ps | constrained from the top's mean pclk arrival; met in both modes at every corner; each PHY row's and the fail-memory block's insertion and window in `doc/integration.rst` | top sign-off (slack, clocks, sdc); `make clock-flat` | met |
| Partition budgets that hold in both orientations | the slice's SDC follows the table (`make budgets-sdc`); all eight copies (four R0, four MX) within the budgets in both modes at SS and FF in the flat timing, least margin 0.6 ps (an input's slew against the budget's BUFx4, FF); the top's hold repair is bounded by the PHY inputs' budget | `make budgets`, `doc/budgets.rst`, `runs/budgets.rst` | met |
| Sequencer next-instruction loop in one cycle, microcode read included | +61.2 ps on the routed base slice (bank 0 read to bank 1 address); the ECO touches no net of it | `build/slice/7_route.loop.rpt` | met |
| Read data at the PHY port to the branch: at most 4 cycles | 4 | both benches, `FIGURE fail_to_branch_cycles` | met |
| 512 bits checked per cycle on 32 DUTs | 64 a slice, 512 at the top | benches, `FIGURE checked_bits_per_cycle` | met |
| One instruction a cycle | 0 bubbles | benches, `FIGURE seq_bubbles` | met |
| Static IR at most 2% on VDD and VDDPLL (0.6% slice, 1.4% top) | at 0.7 V, as sign-off solves (memories at view plus estimate): slice VDD 0.56%, VSS 0.54%; top VDD 0.75%, VSS 0.79%, VDDPLL 0.52%; flat over both levels with the specification's memory and PLL load: VDD 0.874%, VSS 0.973%, VDDPLL 0.925% (bound with sign-off's load, not judged: 1.736%, 1.629%) | sign-off runs; `make ir-flat` | met |
| The same at the slow corner (0.63 V, slow Liberty power, the specification's memory and PLL load) | flat: VDD 0.874%, VSS 1.060%, VDDPLL 1.141%; bound with sign-off's load, not judged: 2.139%, 2.009%; worst slice point split 0.235% top + 0.637% slice (VDD), 0.202% + 0.608% (VSS) | `make ir-flat-ss`, `runs/top-ir.rst` | met |
| Slice utilization 62% | 62.7% (routed; the plan's definition; 2,085.3 um2 of cells, spares included) | `make utilization-slice` | met |
| Plain channels between slices at most 12 um | 10.368 um, all six | `make channels-top` | met |
| SLVT at most 25% of cells a level | slice 6.5%, top 3.8% | `make vt-slice vt-top` | met |
| Outline 4.5:1, fixed at RTL freeze | die 1,080 x 240.03 um (259,232 um2), slice 130.032 x 90.72 um (11,796.5 um2); both held as sign-off goals | sign-off goals | frozen at 881fe14 |
| PLL keep-out clean, no signal over the PLL, VDDPLL apart from VDD | sign-off grid, macros and routing pass; VDDPLL has its own bumps and straps | top sign-off | met |
| Metal-only change (requirements' sign-off section) | frozen: 0 cells added, removed, resized or moved, clock tree, pins and outline unchanged at both levels; 26 nets rerouted in the slice, 4 at the top; masks M1 to M6 (slice) and M1 to M7 (top) change | ECO sign-off (frozen), `runs/eco.rst` | met |
| Cells, about 270,000 as placed (estimate) | 145,830 standard cells (slice 15,757 x 8, top 19,774), spares included | `build/slice/7_route.rpt`, `build/top/8_eco.rpt` | `N_SLICES` = 8 |

## State

Release 1.3 was signed off on a base without spares. Release 1.4 adds spare cells (189 a slice, 236 at the top,
about 1% of each level's cell area) and makes metal revision 1 on them. In the record run above all four sign-off
runs give SIGNOFF PASS, and every own check passes on the base and on the ECO but the specification's load table,
whose fourth digits the record commit regenerated from that run. `signoff/pending` lists no item. Closed: RTL,
benches, scan, trees, grids, routing, GDS and views at both levels, budgets, utilization, hand-off, spares, the ECO
and the own checks; review findings in `doc/design_review.rst`, the ECO's hazards as cases M1 to M6. `signoff run
--release` on a clean checkout of the record commit 3f8376f passes at all four configurations (`apg_slice` 29
checks, `apg_slice_eco` 30, `evora_apg` 31, `evora_apg_eco` 32; `runs/signoff-excerpts.rst`).

Weaknesses:

- the flat IR rests on the specification's memory and PLL estimates (the kit's memory views are placeholders);
- the slice's part of the flat drop at its worst cell (VDD 0.637%, VSS 0.608% at 0.63 V) is above its 0.6% share;
- the ECO costs the top's changed end (the ID read's crossing path) 72 ps of flow slack: +1.5 ps flat, +12.8 ps at
  sign-off; its routes change every signal mask up to M6 (slice) and M7 (top);
- changed logic is found by simulation and proved only by the equivalence checks afterwards (`runs/eco.rst`);
- a spare register in use stays off the scan chains, so the four new slice registers are not scan-tested;
- sign-off hold in the slice is thin: +5.5 ps; at FF, slice input pins' slews have 0.6 ps budget margin;
- no mode times `fail_data` into the merge registers on `tclk` (no capture-mode constraints);
- top mutants: 3 of 30 survive (bar 85%), 1 of 20 in control logic (bar 70%), in logic that the ECO leaves alone;
- the slice's reset gates (60.5 um2) stay; they are the next area step.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutants items at both levels, the ECO configurations' lock, design and bench, the flow at full size with the own checks, the early constraint checks, the model, view and check tests, both benches, and the top's scan shift simulation |
| `make test` | model tests and both benches only |
| `make signoff` | the base: every level from the committed files to GDS, sign-off of the slice and then the top, and `make own-checks`; then the ECO: `make eco`, its sign-off at both levels and `make own-checks-eco`; outside CI |
| `make route-slice slice-views slice-gds` | the slice to GDS, with its abstract and timing views |
| `make route-top top-gds` | the top to GDS around the slice's views; its repair stage (`make eco-top`) mends what misses on the extracted wires |
| `make eco-src`, `make eco` | the patched copy of the sources in `build/eco/src`; the metal-only ECO of both levels on the base's spares in `build/eco` |
| `make own-checks` | every own check: scan chains and shift, SLVT share, utilization, floorplan targets, the slice's DRC deck, four-state reset simulations, equivalence, the four below, budgets; `make own-checks-eco` runs them on the ECO's layouts and runs into `build/eco/checks` |
| `make clock-flat channels-top ir-flat ir-flat-ss` | flat timing, clock insertion and skew and the forwarded clocks' windows; channels; flat IR at TT and SS from both levels' sign-off runs |
| `make budgets`, `make budgets-table` | the budgets against the slice's SDC and every copy's flat port paths; `doc/budgets.rst` |
| `make flat-record`, `make area-slice` | the records `runs/flat-timing.rst` and `runs/slice-area.rst` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and budgets of both levels of the ECO, the design handed off, in `build/handoff/eco` (the base's with `HANDOFF=base`, in `build/handoff/base`), with a manifest, read back |
| `make picture-slice picture-top` | the layout pictures in `doc/images/` |

`make signoff` runs every step even when one fails and exits 0 only when none failed: both sign-off verdicts are
PASS, or OPEN with every open item listed in `signoff/pending`, and every own check passes or reports a miss that
`signoff/pending` lists as 'open'. Exit 0 therefore does not by itself mean that every target is met, and a listed
miss whose check fails outright still fails.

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

`runs/releases.rst` records releases 1.0 to 1.4, their runs, sign-off detail and before-and-after figures.
