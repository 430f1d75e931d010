Top static IR: grid sizing, slice pin segments and the PLL's own bumps
======================================================================

Failing lines
-------------

The top's whole sign-off run (``build/signoff/evora_apg``, routed top of 2ddf470) and the flat check on the same
layouts (``make ir-flat``) read:

.. code-block:: text

   fail drop/VDD: 4.48 % at gen_slice[3].u_slice (limit 1.4 since the locked split, 2 then)
   fail drop/VSS: 4.27 % at u_pll
   FAIL VDD worst 3.516 % ... at gen_slice[4].u_slice/u_cmp.u_delay1.u_rf
   FAIL VSS worst 4.811 % ... at u_pll (3.96 % in the slices)

A trial top whose grid script had M7 straps every 5.4 um and M8 straps every 10 um a net gave the same flat
voltages to the last digit (the same sha256 of both voltage files).

Causes
------

The flat check was not at fault. The trial's layout was built with make run in the main tree: its floorplan
stage's record (``1_floorplan.inputs``) holds the hash of the main tree's ``flow/top/pdn.tcl``, its logs read the
main tree's views, and its routed DEF has the same supply shapes on every layer, M7 to M9, as the main build. The
trial's own grid script was never run, so the same layout gave the same figures. The flat check now refuses a top
whose floorplan record names another grid script than the project's (``GRID_INPUTS``, ``GRID_SCRIPT``), refuses a
top sign-off IR run whose sources lie off the layout's bumps, and prints the supply wiring above M6 that it
analysed. ``tests/test_ir_flat.py`` shows the first refusal and that taking every other VDD strap off the top's
M8 (``tests/cases/ir_flat/thin_m8.tcl``) raises the flat figure: on the final layout below, 25 of its 50 VDD M8
straps taken out raised flat VDD from 1.737% to 2.181% (``scripts/ir_flat.tcl`` in the router's shell with ``NETS=VDD`` and
``TOP_DB`` the thinned copy, against build/signoff/ir_top_2).

Sign-off's ``ir/VDD.current.csv`` showed where the top's 31.3 mV went: sign-off puts a slice's load in at the middle
of each of its 17 M6 pins a net, 4.3 mA each at 0.7 V, and for gen_slice[3] that point lay 3.4 um of 0.288 um M6
(4.5 ohm) from the nearest VDD strap, which carried 3.1 mA of it (about 14 mV). The rest was the mesh: M8 every
20 um a net and M7 every 10.8 um. The PLL's 6 mW returned on VSS through one strap 10 um from its pins' middle,
fed from bumps left out around the PLL. In the flat check the delay-line register files (8.1 mW each, 6.1 um wide)
are the slices' worst points.

Fix
---

The calculation is in the specification (Power, Grid sizing). ``flow/top/pdn.tcl``: M7 every 5.4 um a net (was
10.8) in the slices' phase, M8 1.6 um every 5.4 um a net (was 20), bump rows at 10 um + n x 20 um so that each die
edge has a row 10 um away, and two bumps of the PLL's own over it, 20 um apart: VDDPLL with three strips and no other
connection, VSS with three strips that continue a core VSS column across it. ``flow/slice/pdn.tcl``: the slice's M6
supply pins are cut into segments centred on the top's M7 straps of their net (450 segments, 17 whole pins a net
before), where a cut leaves both sides joined to a core M5 strap. M9 strips 3.2 um apart were tried and dropped by
the grid builder, so M9 stays three 1.6 um strips a bump.

Runs
----

The slice: ``make route-slice slice-views slice-gds`` (setup +43.3 ps, hold +13.2 ps, no router violation), then
``signoff run signoff/apg_slice.toml --only ir --out build/signoff/ir_slice_2 -j 2`` and ``--only grid,lvs,drc
--out build/signoff/grid_slice_2``. The top: ``make route-top top-gds top-power-sources`` (setup +21.4 ps, hold
+18.2 ps, no slew or capacitance violation, no router violation), then ``signoff run signoff/evora_apg.toml --only
ir --out build/signoff/ir_top_2 -j 2``, and ``make ir-flat IR_FLAT_TOP_IR=build/signoff/ir_top_2/ir
IR_FLAT_SLICE_IR=build/signoff/ir_slice_2/ir``. An intermediate top (M7 every 10.8 um, whole-width register-file
coverage by one strap a net, the old bump rows) read flat VDD 1.94% and VSS 3.11% against the first sign-off run's
sources; that run's layout was replaced before its sign-off finished.

.. list-table::
   :header-rows: 1

   * - figure
     - before (2ddf470)
     - after (this class)
     - limit
   * - slice sign-off VDD / VSS
     - 0.57 / 0.56 %
     - 0.57 / 0.56 %
     - 0.6 %
   * - top sign-off VDD
     - 4.48 %
     - 0.39 %
     - 1.4 %
   * - top sign-off VSS
     - 4.27 %
     - 0.46 %
     - 1.4 %
   * - top sign-off VDDPLL
     - 0.17 %
     - 0.52 %
     - 1.4 %
   * - flat VDD (slices / spine)
     - 3.52 / 1.68 %
     - 1.74 / 0.76 %
     - 2 %
   * - flat VSS (slices / spine)
     - 3.96 / 4.81 % (the spine's at u_pll)
     - 1.63 / 0.86 % (the spine's at u_pll)
     - 2 %
   * - top setup / hold (build/top/7_route.rpt)
     - +20.6 / +15.6 ps
     - +21.4 / +18.2 ps
     -

The flat figures are worst at the delay-line register files in every slice (VDD 12.2 mV, VSS 11.4 mV, of which the
slice alone has about 4 mV), and the top's sign-off, which spreads each slice's load over its pin segments, does not
see that concentration: the flat VDD figure (1.74%) is the one with the least margin. Top setup and hold are the
flow's routed-stage report, not sign-off's; the top's lvs and grid pass on this layout (``signoff run
signoff/evora_apg.toml --only grid,lvs,drc --out build/signoff/grid_top_2 -j 2``), and the slice's grid, lvs and drc
pass (``build/signoff/grid_slice_2``). ``tests/test_ir_flat.py`` passes (5 tests) against these runs, with
``IR_FLAT_TOP_IR`` and ``IR_FLAT_SLICE_IR`` set to them.

The top's drc was not finished: the same run had drawn 37 of its 540 windows when it was stopped (at -j 2 it would
have taken hours). In those windows it found the rules of the previous whole run (build/signoff/evora_apg, same
windows) and two M3.A.1 markers of 18 x 24 nm in the spine's signal routing, which that run did not have. Of the
rules that stock blocks break too and that are not judged, V7.M8.AUX.2 rose from 6,910 to 44,845 markers and
V6.M7.AUX.2 from 4,056 to 8,536, with the number of M7/M8 crossings. Whether the M3.A.1 markers are judged, or are
cut by the window edges, a whole drc run has to tell.

Slow corner (release 1.2)
-------------------------

Sign-off solves the grid at the typical corner's 0.7 V with its typical power. ``make ir-flat-ss`` solves the same flat
grid at 0.63 V: each level's standard cells take the slow Liberty's power (0.63 V, 100 C) with the workload's
activity and the slow parasitics of the level's sign-off run (``scripts/power_corner.tcl``, in OpenROAD, which reads
sign-off's databases), and the memories, the PLL and the slice blocks keep sign-off's figures. (This record said
here that those figures are the specification's estimates. They are not: sign-off's figure for a memory is its
view's own power plus the estimate, 8.1 mW for a 32x46 against the specification's 1.5 mW; see the next section.)
On the layouts of c3cf3c2 (``make signoff`` from a clean checkout; the check run at
fb054c6 on the same build):

.. code-block:: text

   power_corner: evora_apg at slow: 6.097 mW over 19262 instances, activity on 100.0% of 59219 pins
   power_corner: apg_slice at slow: 3.206 mW over 15567 instances, activity on 100.0% of 61278 pins
   FAIL VDD worst 2.139 % (13.48 mV) at gen_slice[4].u_slice/u_cmp.u_delay0.u_rf M1 (580.462, 226.878) um
   FAIL VSS worst 2.009 % (12.66 mV) at gen_slice[7].u_slice/u_cmp.u_delay0.u_rf M1 (720.862, 13.920) um
   PASS VDDPLL worst 0.642 % scaled from the top's sign-off run by (0.7 V / 0.63 V) squared

The standard cells draw less at the slow corner (3.2 against 3.9 mW a slice), but the memories' estimates, which are
most of the load (417.8 of 425.1 mW at the top), draw 11% more current at 0.63 V, and the drop is judged against a
10% lower supply: 12.15 mV of 700 at the typical corner becomes 13.48 mV of 630. The worst cells are the same
register files beside the die's long edges.

Two changes to the top grid were tried on a copy of these layouts (the flat check at 0.7 V with the same sign-off
power, in a work tree):

.. list-table::
   :header-rows: 1

   * - top grid
     - flat VDD at 0.7 V
     - outcome
   * - as released (M7 0.544 um, M8 1.6 um, M9 1.6 um)
     - 1.735%
     - 2.139% at 0.63 V
   * - M8 and M9 at 2.0 um
     - 1.593%
     - about 1.96% at 0.63 V; but M8 wider than 1.0 um needs 1.0 um of spacing, and at the 5.4 um pitch a net 1.7
       um is the widest that keeps it, so this grid is not legal
   * - the same with M7 at 0.8 um
     - not solved
     - the top's ECO stage left 99 router violations (M7 carries the top's signals over the slices)

The miss is listed in ``signoff/pending`` (``ir_flat_ss``). What is left to try: more bumps over the slices (the
plan's 40 um pitch a rail is a first cut), or more M5 and M6 over the register files in the slice's own grid. The
slice's and the top's own shares (0.6% and 1.4%) were not solved at the slow corner.

Slow corner with the specification's load (release 1.3)
-------------------------------------------------------

The kit's memory views carry one placeholder energy on every clock pin edge whatever the memory's size, and sign-off
adds the limits' estimate to the view's own figure (Specification, Power: the table of memory and PLL loads). The
check of release 1.2 took sign-off's figures, so each 32x46 register file, the worst point's cell, carried 8.1 mW
where the specification gives 1.5 mW for the analysis (Requirements, Targets). ``make ir-flat`` and ``make
ir-flat-ss`` now put exactly the specification's estimate on each memory instance (5, 3 and 1.5 mW) and the PLL's
6 mW on VDDPLL, taken from the limits' ``power.macro_mw`` (a memory without one fails by name:
``tests/cases/ir_flat/limits_no_regfile.toml``), with each current taken at the voltage solved; the standard cells
keep their power (sign-off's typical figures at 0.7 V, the slow Liberty with the workload's activity at 0.63 V).
VDDPLL is solved, at both voltages, in place of being read from sign-off's run and scaled. Each net is solved three
times: with that load (judged); with the same load and the top's metal above the slices' M6 pins (V6 to V9, M7 to
M9) at a millionth of an ohm, which leaves the drop from the pins to the cell, so that the worst point's drop splits
into the top's part (bumps to the slice's pins) and the slice's part (pins to the cell); and with sign-off's load
(view plus estimate), reported as a bound and not judged.

On the layouts of c3cf3c2 (both levels' sign-off runs of the record build of release 1.2, and the slow-corner power
lists that ``scripts/power_corner.tcl`` wrote from them), with ``scripts/ir_flat.tcl`` of this release; the
clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` of 71bb974, whose layouts are the same byte for byte, gave the
same figures to the last digit in its own ``make ir-flat`` and ``make ir-flat-ss``:

.. list-table::
   :header-rows: 1

   * - check and load
     - VDD
     - VSS
     - VDDPLL
   * - release 1.2, 0.63 V: sign-off's load (view plus estimate), VDDPLL scaled from sign-off's 0.7 V figure
     - 2.139% (register file)
     - 2.009% (register file)
     - 0.642%
   * - release 1.3, 0.63 V, judged: the specification's load (168 mW of memories on VDD, 174 mW with the PLL on VSS)
     - 0.921% (spine clock buffer at the west end)
     - 1.060% (the PLL)
     - 1.141% (the PLL)
   * - release 1.3, 0.63 V, bound: sign-off's load (381 mW on VDD, 387 mW on VSS), not judged
     - 2.139%
     - 2.009%
     - 1.142%
   * - release 1.3, 0.7 V, judged
     - 0.918%
     - 0.890%
     - 0.925%
   * - release 1.3, 0.7 V, bound, not judged
     - 1.735%
     - 1.629%
     - 0.925%

The bound repeats release 1.2's figures to the last digit, so the change is the load alone. With the
specification's load the worst point leaves the register files: on VDD it is a clock buffer of the spine at the die's
west end (x = 4.8 um), and on VSS the PLL, whose 6 mW returns there. The split at 0.63 V:

.. list-table::
   :header-rows: 1

   * - net, point
     - bumps to the slice's pins (top's share 1.4%)
     - pins to the cell (slice's share 0.6%)
     - sum
   * - VDD, worst point (spine, ``clkbuf_0__04414_``)
     - 0.921% (on the top's grid alone)
     - none
     - 0.921%
   * - VDD, worst point in the slices (``gen_slice[2].u_slice/sram_clkbuf2872``)
     - 0.234%
     - 0.641%
     - 0.875%
   * - VSS, worst point (spine, ``u_pll``)
     - 1.060% (on the top's grid alone)
     - none
     - 1.060%
   * - VSS, worst point in the slices (``gen_slice[5].u_slice/sram_clkbuf2872``)
     - 0.202%
     - 0.611%
     - 0.813%
   * - VDDPLL (``u_pll``, the top's grid alone)
     - 1.141%
     - none
     - 1.141%

At 0.7 V the same points split into 0.196% + 0.638% = 0.834% (VDD) and 0.169% + 0.609% = 0.778% (VSS).

Every judged figure is within 2%, so ``ir_flat_ss`` leaves ``signoff/pending``; the grid is unchanged, and metal
was not added for the bound. The slice's part at its worst cell (VDD 0.641% at 0.63 V and 0.638% at 0.7 V; VSS
0.611% and 0.609%) is above the slice's 0.6% share, which sign-off judges at 0.7 V with its own load and reads
0.56% and 0.54%. The bases differ: the split holds the slice's pins only where the top's V6 vias land, where the
slice's sign-off feeds each pin over its whole length, and the check's solver reads higher than sign-off's (below).
The top's part at that point is far below its 1.4%, and the sum is within 2%. It is listed as a weakness, not a
miss: the requirements judge the sum, and sign-off judges the shares.

The check's solver reads higher than sign-off's on the same layout and load: with the slices loaded at their pins as
in the top's sign-off (``SLICE_LOAD=pins``, 0.7 V) it gives VDD 0.918% and VSS 0.890% where sign-off gives 0.82% and
0.75%, and on VDDPLL 0.925% where sign-off gives 0.52% (OpenROAD 26Q2, which sign-off runs, gives 0.517% with the
same script on sign-off's database; the check runs in the layout tool, whose database OpenROAD cannot read). The
check's figures are therefore the higher of the two.
