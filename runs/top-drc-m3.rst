M3.A.1 at the top on the redesigned grid: window cuts, not layout
=================================================================

Sign-off's drc at the top on the redesigned grid (``signoff run signoff/evora_apg.toml --only grid,lvs,drc --out
build/signoff/grid_top_2``, routed top of the grid in ``top-ir.rst``, stopped after 37 of 540 windows) wrote two
M3.A.1 markers (minimum area of M3, 504 nm2) in its window reports:

.. code-block:: text

   window4   (25.596, 125.410) - (25.614, 125.428)   18 x 18 nm
   window33  (582.084, 106.204) - (582.102, 106.228) 18 x 24 nm

Cause
-----

Each marker is exactly one shape of the top cell: a patch that the detailed router drew on M3 at the foot of a
``VIA_VIA34`` (M3 to M4; in window4 stacked on a ``VIA_VIA23``). In the whole layout the patch overlaps the via's M3 pad and
a short M3 wire, and together they make one M3 polygon of 774 nm2 (window4) and 1,872 nm2 (window33), above the
rule's 504 nm2. The GDS is the same file in both places (``build/top/final.gds`` of that build, md5
``f12953825d802658775d9afe85f2bdba``).

Sign-off draws a window as a cell of the die's 108 x 25 grid (10 um by 9.6012 um) and takes into the window's GDS
the shapes that reach a margin of about 0.6 um around it, uncut. Read from the extent of the window GDS files,
window4 is the cell (20, 115.2144) - (30, 124.8156) and window33 the cell (580, 96.012) - (590, 105.6132). Both
markers lie 0.59 um above the top edge of their cell, at the outer edge of the margin: the patch reaches into the
margin and is taken, while the via pad and the wire that it overlaps begin a few nanometres further out and are
not. So the patch stands alone in the window's GDS and is smaller than the rule's area. Neither marker lies inside
its window's cell. The whole run of commit 2ddf470 (``build/signoff/evora_apg``) shows such margin markers too:
its window reports hold M2.A.1 (15), M4.W.5 (74), M5.W.5 (12), M6.W.5 (4), V1.M2.EN.2 (26) and GCUT.AUX.1 (540)
markers, and its list of judged markers (``drc/violations.txt``) has none of these rules, and its one failing rule
was M4.W.3. Whether the final run judges a marker in a margin is sign-off's to say; neither layout has an M3.A.1
marker anywhere (below).

No flow script was changed: the router's patches, via stacks, grid, pins and slice copies give no marker of the
rules below in the flat layout.

Runs
----

``make route-slice slice-views slice-gds route-top top-gds SLICE_THREADS=4 TOP_THREADS=4`` on commit f2c758d rebuilt
both levels from synthesis (make found its inputs changed): run ``top-drc-m3`` in ``runs.csv``. The whole-GDS
figures come from ``python3 scripts/drc_deck.py --gds GDS --out build/drc_deck/NAME --only-checked --rule R ...``
(the flow's ASAP7 deck, flat); the window figures from ``--window X0,Y0,X1,Y1`` with the whole deck (markers in the
1 um cut border counted apart, not judged). "Grid build" is the layout that sign-off's partial run read (the seed
of this build folder); "rebuilt" is this branch's build.

.. list-table::
   :header-rows: 1

   * - check
     - grid build
     - rebuilt
   * - M3.A.1, whole top GDS (all eight slice copies, spine, grid)
     - 0 (``seed_m3a1``)
     - 0 (``top_m3a1``)
   * - M2.A.1, M2.W.1, M3.W.1, whole top GDS
     - not run
     - 0, 0, 0 (``top_m3a1``)
   * - window4's cell, whole deck: M3.A.1 inside / in the border
     - 0 / 4 (``w_seed_20_115.2144``)
     - 0 / 0 (``w_top_20_115.2144``)
   * - window33's cell, whole deck: M3.A.1 inside / in the border
     - 0 / 12 (``w_seed_580_96.012``)
     - 0 / 15 (``w_top_580_96.012``)
   * - slice routed setup WNS / hold (``build/slice/7_route.rpt``)
     - +43.3 / +13.2 ps
     - +25.6 / +13.6 ps
   * - top routed setup WNS / hold (``build/top/7_route.rpt``)
     - +21.4 / +18.2 ps
     - +11.5 / +9.9 ps
   * - router violations, slice / top
     - 0 / 0
     - 0 / 0

Inside the two window cells the whole deck gave, besides rules that stock blocks also break, ACTIVE.LUP.1 (2, in
window33's cell, both layouts). That is the window's cut: the rule wants a tap within 30 um, and the nearest taps
(columns at x = 567.7 and 592.65 um) lie outside the 1 um border. Over the window 550, 70 - 620, 130 with that rule
alone the rebuilt top has none (``lup_top_550_70``). Sign-off's report of window33 has no ACTIVE.LUP.1 marker.

The other judged rules of the wiring layers over the whole rebuilt top GDS (rules that stock blocks also break, which
sign-off counts apart, left out):

.. list-table::
   :header-rows: 1

   * - rules
     - markers
     - run (``build/drc_deck/``)
   * - width, maximum width and width multiples, minimum area, minimum length, bends and grid of M4 to M9 (M4.W.1,
       M4.W.2, M4.W.3, M4.W.5, M4.AUX.1, M4.AUX.3, the same of M5 to M7, M8 and M9 W.1, W.5, A.1, L.1), via width
       and "inside both metals" of V2 to V8 (W.1, AUX.1): 43 rules
     - 0
     - ``top_cheap``
   * - M2.A.1, M2.W.1, M3.A.1, M3.W.1
     - 0
     - ``top_m3a1``
   * - via enclosure of V2 to V7 (V2.M2.EN.1, V2.M3.EN.2, V3.M3.EN.1, V3.M4.EN.2, V4.M4.EN.1, V5.M5.EN.1,
       V6.M6.EN.1, V7.M7.EN.1), with the 43 rules above again: 51 rules
     - 0
     - ``top_wa_upper``

Not run over the whole top: the spacing rules of M2 to M9 and V1 to V8, the rules of M1, V0 and V1 (their shapes
are mostly the standard cells' own), and the front-end rules. A flat run of the spacing rules took over 4 minutes a
rule on this machine and was stopped unfinished after M2 and part of M3 (``top_routing``), with no result.

The top's timing was not changed by this work; the rebuilt figures differ from the grid build's because every stage
ran again (the top's spread on rebuilding the same sources is in ``top-causes.rst``). Sign-off's drc at the top was
not run here (80 minutes at -j 8, and it cannot be pointed at chosen windows).
