Rule M4.W.3 inside the slice copies: the memories' rail vias
============================================================

The top's whole sign-off run (``build/signoff/evora_apg``, commit 2ddf470) failed drc on one rule:

.. code-block:: text

   fail rule/M4.W.3: 26299 markers (M4.W.3 : M4 vertical width may not be an even integer multiple of its minimum width)

All 26,299 markers lay inside the slice copies, 13,415 in the south row and 12,884 in the north, each a vertical
edge 0.096 um long. The slice's own whole run had none in its 36 windows, and the slice cell's M4 in the top's GDS
equals the slice's own GDS.

Cause
-----

The slice draws the shapes itself. Its own run could not see them: sign-off at the slice takes the three memories
as their LEF pins (its drc note: "black boxes with no layout, taken as their LEF pins: fakeram_256x128,
fakeram_256x64, fakeregfile_32x46"), so there the pads lie on the memories' rails, and none of its 36 windows lies
over a memory anyway. At the top only ``apg_pll`` is taken so (the top run's note), and the memories inside the
slice's GDS are empty cells. ``scripts/drc_deck.py`` runs the flow's ASAP7 deck flat over a whole GDS and traces
each marker to the cell that draws the shape and to the macro footprint it lies in. Over the slice's whole GDS before the fix
(``build/drc_deck/slice_before_pruned``):

.. code-block:: text

   M4.W.3                      22862  checked
   M4.W.3: 22862 from cell VIA_via4_5_216_96_1_1_250_58
   M4.W.3: 19056 in fakeram_256x128
   M4.W.3: 3190 in fakeram_256x64
   M4.W.3: 616 in fakeregfile_32x46

Every marker is one end of the M4 part of ``via4_5_216_96_1_1_250_58``, the via from the memory grids' M5 straps
(``flow/slice/pdn.tcl``, grids ``register_file`` and ``memory``) down to the memories' M4 supply rails. The rails are
0.096 um tall, and pdngen fills the whole crossing of rail and strap, so each via drew a 0.216 x 0.096 um M4 pad
(11,431 of them, two markers each). On silicon the pad lies inside the rail. The memories have no layout in the
GDS, though (the platform has no GDS for them, and they stay empty cells), so the pads stand alone in it. An M4 shape 0.096 um tall
(four times the 24 nm minimum width) and narrower than 0.481 um is what M4.W.3 forbids. Sign-off's top windows over
the memories of the eight copies found the same pads: mapped into the slice, all 26,299 top markers lie over the
six memories (8,168 over ``u_seq.u_bank1``, 6,978 over ``u_flog``, 6,369 over ``u_seq.u_bank0``, 4,123 over
``u_vmem``, 661 over the two register files). Router wires, patches, pin shapes, the core grid and fill gave none.

Fix
---

``flow/slice/pdn.tcl``, after ``pdngen``: the M4 enclosure of that via's cut across the rail is 24 nm instead of 36.
The pad becomes 0.216 x 0.072 um (three times the minimum width), still inside the 0.096 um rail. The cut (one
0.216 x 0.024 um bar a rail), its M4 enclosure rule V4.M4.EN.1 (11 nm on two opposite sides, now 24 nm) and the M5
side do not change, and neither do the straps, their pitch or the supply pins. The via keeps its name, which pdngen
gave it from the old pad. The change is an isolated block at the end of the file.

Runs
----

The whole-GDS figures come from ``python3 scripts/drc_deck.py --gds GDS --out build/drc_deck/NAME --only-checked``
(with ``--lef`` for the three memories). Before: the slice and top GDS of commit 2ddf470 as built in the main build
folder. After: ``make route-slice slice-views slice-gds route-top top-gds SLICE_THREADS=4 TOP_THREADS=4`` on this
change (run ``slice-m4pad`` / ``top-m4pad`` in ``runs.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - M4.W.3 markers, whole slice GDS
     - 22,862
     - 0
   * - M4.W.3 markers, whole top GDS (all eight copies)
     - 182,896
     - 0
   * - other M4, V3 and V4 rules, whole slice GDS (M4.S.3 / M4.S.4 / M4.S.5 / V4.M5.AUX.2; the other 21 rules 0)
     - 21 / 13 / 1,142 / 7,072
     - 28 / 12 / 1,118 / 7,072
   * - slice routed setup WNS / hold (``7_route.rpt``)
     - +36.2 / +11.9 ps
     - +52.9 / +13.3 ps
   * - slice router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - slice utilization (plan's definition)
     - 62.9%
     - 63.0%
   * - top routed setup WNS / hold (``7_route.rpt``)
     - +20.6 / +15.6 ps
     - +9.3 / +22.6 ps
   * - top router violations
     - 0
     - 0
   * - slice static IR drop, VDD / VSS (sign-off ir, limit 0.6%)
     - 0.57 / 0.56%
     - 0.567 / 0.557%
   * - flat timing (``make clock-flat``), functional mode: setup at SS / hold at FF
     - +0.6 / +13.8 ps
     - +12.9 / +13.6 ps
   * - flat clock: pclk insertion at SS / FF, global skew at SS / FF
     - 557.3 / 342.9 ps, 78.9 / 48.2 ps
     - 555.9 / 337.6 ps, 79.2 / 45.5 ps

M4.S.3, M4.S.4, M4.S.5 and V4.M5.AUX.2 are rules that the stock blocks also break, which sign-off counts apart and
does not fail on. Their counts move with the new placement and routing, and none of their markers comes from the
changed via. The rebuild also moved the placement (the
pdn stage comes before placement, so every stage ran again): the figures above are from the new layout, not from the
via change alone. The top's setup WNS lies within the spread of +6.4 to +33.4 ps that rebuilding the top from the
same sources has shown (see ``top-causes.rst``).

Four of the top's windows that had markers, checked with the whole deck (``scripts/drc_deck.py --gds GDS --window
X0,Y0,X1,Y1 --out build/drc_deck/w_SIDE_X0_Y0``; markers in the window's cut border are counted apart). The
before counts equal those of the same windows in the top's sign-off run:

.. list-table::
   :header-rows: 1

   * - window (um)
     - M4.W.3 before / after
     - other rules in the window after (all of them also broken by stock blocks)
   * - 760,160 - 770,170 (north row, over ``u_seq.u_bank1``)
     - 468 / 0
     - V5.M6.AUX.2 155, V6.M7.AUX.2 112, V7.M8.AUX.2 147
   * - 480,180 - 490,190 (north row, over ``u_seq.u_bank1``)
     - 455 / 0
     - V5.M6.AUX.2 73, V6.M7.AUX.2 56, V7.M8.AUX.2 147
   * - 590,50 - 600,60 (south row, over ``u_seq.u_bank0``)
     - 455 / 0
     - V5.M6.AUX.2 70, V6.M7.AUX.2 56, V7.M8.AUX.2 147
   * - 720,0 - 730,10 (south row, a register file, ``u_seq.u_bank0`` and standard cells)
     - 162 / 0
     - V2.M3.AUX.2 11, V4.M5.AUX.2 22, V5.M6.AUX.2 121, V6.M7.AUX.2 104, V7.M8.AUX.2 147

The slice's IR figure after comes from ``signoff run signoff/apg_slice.toml --only ir --out build/signoff/ir_slice
-j 2`` (worst at ``sram_clkbuf2644``); the before figure is the whole run's (``build/signoff/apg_slice``).

Sign-off on the new slice, ``signoff run signoff/apg_slice.toml --only drc --out build/signoff/drc_slice -j 2``
(26 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1580 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_32x46
           note: the deck ran on 36 of the die's 140 windows; --seed draws others
           note: 12257 markers lie in 10 rules that stock blocks break too, and are not judged

The smaller pads still join the rails: ``signoff run signoff/apg_slice.toml --only lvs --out
build/signoff/lvs_slice -j 2`` passes its 7 items (the memories taken as their LEF pins, as in drc).

Sign-off's drc at the top (``signoff run signoff/evora_apg.toml --only drc --out build/signoff/drc_top -j 3``) was
started on the rebuilt top and stopped after 27 of its 540 windows: on the shared machine it took about 110 s a
window, over 5 hours for the whole run. It draws the same windows as the run of commit 2ddf470 (same boxes,
window0 to window26); none of them lies over a memory, and none had a marker of the rule in that run either (the
first that did is window138), so the stopped run shows nothing about this rule. The flow's deck over the whole
rebuilt top and over the four windows above stands in for it until sign-off's drc at the top is run again.
