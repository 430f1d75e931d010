Top timing: scan ports, reset release and the west gap
======================================================

The first routed top (``top-first``) missed setup by 227.7 ps at the slow corner, and by 358 ps at placement. Three
causes showed in the path reports.

The worst paths ran from the west-edge ``scan_in`` ports into slices 6 and 7, about 750 um away, and from the slices'
``scan_out`` pins back. In functional mode ``scan_en`` is held at 0, so no flop takes its scan input and no scan
output is read. The port delays and hold checks were kept, and only the functional-mode setup checks of the scan
ports were removed, at both levels. A false path from the ports was tried first and failed sign-off's crossings check, because it
turns the ports into asynchronous inputs.

Next came recovery paths of up to 800 um from the west-end release register to each column's idle synchronizer.
Each column's idle synchronizer is now cleared from its western neighbour, so no release path is longer than one
column (about 140 um). Assertion of the clamp is still asynchronous, and the slices' reset depth is unchanged.

The last one-cycle path crossed the 264 um between the first column and the fail-link output register. A register
slice now stands in the middle of that gap. The download, start and response chains cross it with 90 to 160 ps to
spare and were left alone.

.. list-table::
   :header-rows: 1

   * - stage
     - before: WNS / TNS / hold (ps)
     - after: WNS / TNS / hold (ps)
   * - placement
     - -358.0 / -10877 / -5.4
     - +68.3 / 0 / -5.5
   * - clock tree
     - -417.1 / -21580 / +15.0
     - +6.2 / 0 / +15.1
   * - routing
     - -227.7 / -5300 / +6.5
     - +28.1 / 0 / +9.2

Hold repair after routing now keeps 25 ps in hand rather than 15, because with 15 the ``fail_ready`` input missed
hold at the fast corner in sign-off by 2.8 ps. That costs 2,543 hold buffers instead of 1,141. Rebuilding from the
same sources moved the routed WNS between +6.4 and +33.4 ps, so these margins are not tight figures. Shift-mode
timing at the top was not changed and still fails (see the pending list).
