# Evora-APG

Evora-APG is the pattern generator of a NAND flash tester's pin ASIC: eight slices, each driving one test site of
four NAND packages in lockstep at 2,400 MT/s (one two-beat vector per 1.2 GHz cycle) and comparing their read data,
on a spine that carries the PLL, an AXI4-Lite slave, the microcode download bus, the lockstep start and the merge of
the eight fail streams onto one 128-bit link. It is built in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V,
100 C). The slice `apg_slice` is hardened once and placed eight times in mirrored pairs; the top is `evora_apg`.

![Routed top](doc/images/evora_apg_routed.png)

{STATUS}

## Targets

{TARGETS_INTRO}

| target (requirements) | measured | run | state |
|---|---|---|---|
{TARGET_ROWS}

`N_SLICES` is 8. Synthesis gives 13,187 cells a slice and 9,315 at the top, so eight slices come to about 148,000
cells as placed and four to about 84,000; eight is the nearer to the estimate of 270,000 and needs no cut in
function. The design is smaller than the estimate because the estimate assumed about 30,000 cells a slice; nothing
was added to reach it.

## Sign-off

{SIGNOFF}

## Release

{RELEASE}

## State

{STATE}

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants items at both levels, the flow at full size with the project's own checks (flat timing and clock across both levels included), the early constraint checks, then the model, view and check tests and both benches (the tests of the layout checks need the routed layouts, so they come last), and the top's scan shift simulation |
| `make test` | model tests and both benches only |
| `make signoff` | every level from the committed files to GDS, the sign-off command on the slice and then on the top, and the project's own checks; it runs outside CI (about two hours on this machine) and fails when any step fails |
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
