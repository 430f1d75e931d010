# Evora-APG

Evora-APG is the pattern generator of a NAND flash tester's pin ASIC: eight slices, each driving one test site of
four NAND packages in lockstep at 2,400 MT/s (one two-beat vector per 1.2 GHz cycle) and comparing their read data,
on a spine that carries the PLL, an AXI4-Lite slave, the microcode download bus, the lockstep start and the merge of
the eight fail streams onto one 128-bit link. It is built in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V,
100 C). The slice `apg_slice` is hardened once and placed eight times in mirrored pairs; the top is `evora_apg`.

![Routed slice](doc/images/apg_slice_routed.png)

The design is **not signed off**. What is met and what is open is in the table below and in `signoff/pending`.

## Targets

Flow figures come from a clean checkout of commit 9286c11 built by `make ci` (run `ci-9286c11` in `runs/runs.csv`;
a clean run of commit 5e57fd6, where CI took 29.5 minutes, gave the same figures). Sign-off, mutant and flat-clock figures come from the runs named
in each row, on builds of the same sources. Logs are rebuilt under `build/`, which is never committed.

| target (requirements) | measured | run | state |
|---|---|---|---|
| 1.2 GHz at SS 0.63 V 100 C with 5% OCV, slice | placed +50.8 ps; routed: setup +63.4 ps, hold +11.6 ps; sign-off slack (extracted, both modes, three corners): setup +65.7 ps at SS, hold +10.9 ps at FF | `make route-slice`; `signoff ... --only ...,slack,electrical` (ir_slice_m) | met |
| 1.2 GHz at SS with OCV, top | placed +66.0 ps; routed: setup +33.2 ps, hold +6.7 ps, 0 router violations; sign-off timing passes functional mode at every corner, fails shift mode | `make route-top`; partial sign-off (timing only) | functional met, shift open |
| Sequencer loop in one cycle, microcode read included | +90.7 ps on the routed slice (bank 1 read to bank 0 address) | `build/slice/7_route.loop.rpt` | met |
| Read data at the PHY port to the branch: at most 4 cycles | 4; on the routed slice its stages have +124.1 ps (port to input register), +133.1 (compare and reduce), +237.9 (transport) and +185.3 ps (branch to the microcode address) | both benches, `FIGURE fail_to_branch_cycles`; a timing query on `build/slice/7_route.odb` | met |
| 512 bits checked per cycle on 32 DUTs | 64 a slice, 512 at the top | benches, `FIGURE checked_bits_per_cycle` | met |
| One instruction a cycle | 0 bubbles | benches, `FIGURE seq_bubbles` | met |
| Slice utilization 62% | 62.7% (routed; plan's definition) | `make utilization-slice` | met |
| Channels between slices at most 12 um | 10.368 um, all six | `make channels-top` | met |
| Outline 4.5:1, fixed at RTL freeze | 1,080 x 240.03 um; slices 130.032 x 90.72 um | `build/top/1_floorplan.rpt` | RTL freeze not declared |
| Clock insertion from CLKOUT at most 650 ps, skew at most 120 ps | flat over both levels: insertion 297 to 498 ps at SS, 174 to 298 ps at FF; skew 200.5 ps at SS and 124.0 ps at FF, counting the slices' SRAM clock pins and the derate spread | `make clock-flat` | insertion met, skew missed |
| SLVT at most 25% of cells a level | slice 8.4%, top 9.7% | `make vt-slice`; `build/top/7_route.rpt` | met |
| Static IR at most 2% (sum over levels), VDD and VDDPLL | slice 0.41% on VDD, 0.38% on VSS (sign-off adds the stated SRAM power to each memory's own Liberty power, so these are pessimistic); top not analysed | `signoff ... --only grid,power,ir` (ir_slice_m) | top and sum pending |
| PHY 290 ps, fail link 415 ps, AXI4-Lite 750 ps | constrained at the mean clock arrival; met in functional mode in the top's partial sign-off | partial sign-off of the routed top | whole run pending |
| PLL CFG/EN setup 120 ps and hold 40 ps to REFCLK in flat timing | setup +9630 ps, hold +22.2 ps at FF (flat, both levels' parasitics) | `make clock-flat` | met; flat pclk setup and hold still open |
| Cells, about 270,000 as placed | 142,339 standard cells (slice 15,672 x 8, top 16,963), 173,295 with taps | `build/slice/7_route.rpt`, `build/top/7_route.rpt` | `N_SLICES` = 8 |

`N_SLICES` is 8. Synthesis gives 13,213 cells a slice and 9,315 at the top, so eight slices come to about 142,000
cells as placed and four to about 80,000; eight is the nearer to the estimate of 270,000 and needs no cut in
function. The design is smaller than the estimate because the estimate assumed about 30,000 cells a slice; nothing
was added to reach it.

Sign-off so far: the slice's whole run (`signoff run signoff/apg_slice.toml`, before the power-grid change) passed 25
checks and failed structure (the unread `test_mode` input, since listed with its reason), ir (2.67%, since fixed at
0.41%), exceptions (one bound reported as matching no path) and record (no recorded run yet). The top has passed
lock, design, bench, coverage and mutants (26 of 30 and 18 of 20 caught), crossings and functional-mode timing; its
whole run has not been made. Every open item stands in `signoff/pending` with its figure.

Review cases and their tests are in `doc/design_review.rst`. One is open: the PHY rows, clocked from `pclk_out` at
the west end, can't keep the PHY budgets at both corners; a forwarded clock at each slice's outer edge is proposed
and needs the PHY rows' clocking data.

Layout of the top after routing (slices in mirrored pairs, PLL with its keep-out at mid-spine, the west-end logic
behind the west-edge ports):

![Routed top](doc/images/evora_apg_routed.png)

## State

Done: the specification and interface, the reference model, the RTL of every unit at full size (48 SRAMs at eight
slices), both benches with their figures, coverage and mutants at both levels, constraints for both modes at both
levels, and the flow of both levels through detailed routing with 0 router violations; the slice also has its GDS,
abstract, timing views, equivalence proof and scan shift simulation.

Open: RTL freeze; a whole sign-off run of the top and a recorded one of the slice; the top's GDS and views; flat
pclk timing and skew across both levels; the IR sum over the levels; the PHY clocking case above. Each is listed in `signoff/pending`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants items at both levels, the flow at full size with the project's own checks, the early constraint checks, then the model, view and check tests and both benches (the tests of the layout checks need the routed layouts, so they come last) |
| `make test` | model tests and both benches only |
| `make route-slice slice-views slice-gds` | the slice from RTL to GDS and its abstract and timing views |
| `make route-top` | the top from RTL to routing, around the slice's views |
| `make checks-slice scan-sim-slice equiv-slice` | the project's own slice checks, scan shift simulation and equivalence |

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
| `constraints/` | SDC per level and mode |
| `flow/`, `mk/` | layout scripts, one per stage, and their make fragments |
| `tools/` | everything that names the synthesis, layout, four-state simulation and equivalence tools |
| `scripts/` | the project's own checks: scan chains and shift, SLVT share, utilization, floorplan targets |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review record |
| `runs/` | the table of runs and the record of each run that decided something |
| `tests/` | tests of the views and checks, with their bad cases in `tests/cases/` |
