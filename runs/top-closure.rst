Top closure runs
================

Runs of the top after its shift mode, port buffering and power grid changes, each from a clean stage folder with
8 threads. Figures are from ``build/<folder>/7_route.rpt`` of each run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - hold (ps)
     - cells
     - result
   * - ``top_r1``
     - shift mode timed in the flow, tclk balanced to the aclk mux, every port buffered
     - +14.0
     - +22.9
     - 20,017
     - five slew misses on routed spine nets, up to 39 ps over 320 ps
   * - ``top_r2``
     - electrical repair keeps 20% of slew in hand at placement and after the tree
     - +4.4
     - +20.0
     - 20,001
     - slew clean; the fail link's ready input binds setup and, in shift mode, hold
   * - ``top_r3``, ``top-shift-slew``
     - setup repair at global route keeps 15 ps in hand
     - +7.5
     - +17.5
     - 18,534
     - the repair was taken back as worse than its start; kept for the first whole sign-off run
   * - ``top_p1``
     - M9 strips under the bumps in place of solid 16 um pads
     - +7.0
     - +1.3
     - 28,572
     - the 15 ps setup margin at global route kept 9,552 buffers and missed; the margin was removed
   * - ``top_p2``, ``top-m9-strips``
     - as ``top_p1`` without the setup margin
     - +20.6
     - +15.6
     - 18,835
     - kept (commit 2b0d933)

The pads: M9 is at most 2 um wide in this kit (rule M9.W.5), so a solid 16 um pad breaks it at every bump. Five
strips 1 um apart were tried first; the grid builder kept only every other strip, which left the bump pins off the
grid, so each rail's M9 strap is three 1.6 um strips 6.4 um apart, and a bump's pin is 16 um of each strip.
