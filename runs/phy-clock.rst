Forwarded PHY clocks and the test-mode clamp
============================================

Class: clocking of the PHY rows (second design review, case 2; design review A1, A2 and A5).

Failing case
------------

The PHY rows were to be clocked from ``pclk_out`` at the west end. Over 1,080 um that network could not follow this
block's clock at both corners (second review, case 2), so the item stood open with no fix in the layout.

In scan shift, with ``test_mode`` = 1 and ``rst_n`` released, the idle clamp of the PHY outputs followed a reset
synchronizer alone, so the PHY output registers showed shift data on CE#, WE#, CLE, ALE and DQ with its output
enable (design review A5). ``make scan-sim-top`` on the netlist of that RTL (build of commit 0ec0d74):

::

   idle: phy_n0_ce_n = 00 at cycle 5 (66000), idle level 2'b11
   idle: 64 of 64 ports left their idle level, 2361 samples each
   FAIL idle levels in shift: 64 of 64 ports left their idle level

Fix
---

* RTL (the two changes after the RTL freeze, each with its review case): each slice drives ``phy_clk`` from
  ``apg_clkbuf``, one dont-touch kit buffer on pclk, never gated, so it carries ``tclk`` in shift; the top forwards
  the eight copies on ``phy_n0_clk`` to ``phy_s3_clk``. ``test_mode`` is ORed into each column's ``ctl_phy_idle``
  after its idle synchronizer, where no scan register lies.
* Constraints: a generated clock on each forwarded clock's port at both levels and on ``pclk_out``; the PHY data
  budgets stay at 290 ps from the top's mean pclk arrival.
* Layout, first form: the slice's flow hung the wrapper's buffer on the leaf net of its clock tree nearest the
  registers' mean. The forwarded clocks then reached their ports 17.9 to 44.6 ps (SS) and 7.1 to 30.7 ps (FF)
  *after* the top's mean, which leaves a PHY row no room for a clock network of its own.
* Layout, second form (``flow/slice/cts.tcl``): the buffer leaves pclk while the tree is built and then joins the
  pclk port net, the slice's clock root ahead of the tree, beside the pclk pin. The top keeps a port buffer on each
  ``phy_*_clk`` (without it, sign-off's electrical item ``port_buffers`` failed on the eight ports: run
  ``build/signoff/fwd_top_el`` of a trial build).

Before and after
----------------

Arrival of each forwarded clock at its top port against the top's mean pclk arrival as the top's constraints read
it (negative: ahead of it), and the insertion a PHY row must add behind its port. ``make clock-flat`` on the
builds named.

.. list-table::
   :header-rows: 1

   * - build
     - port arrival, SS
     - port arrival, FF
     - insertion to add, SS
     - insertion to add, FF
   * - leaf net (build of branch commit 1bf1845, 4 threads)
     - +17.9 to +44.6 ps
     - +7.1 to +30.7 ps
     - none possible
     - none possible
   * - clock root, port buffer kept (build of commit 51c08e2, 4 threads)
     - -38.7 to -65.9 ps
     - -25.0 to -49.2 ps
     - 38.7 to 65.9 ps
     - 25.0 to 49.2 ps
   * - clock root, merged flow (build of commit c98ad7e, 8 threads)
     - -54.8 to -72.3 ps
     - -35.5 to -52.8 ps
     - 54.8 to 72.3 ps
     - 35.5 to 52.8 ps

Each PHY row's window (where its registers may sit, given the slack left at the PHY ports) holds its insertion at
both corners in the last build: 0 to 178.7 ps or more at SS, 2.9 to 89.7 ps or more at FF. The eastern pairs need
more insertion because the top's trunk reaches them later. The copies' mean arrivals lie within 10.6 ps (SS) and
10.0 ps (FF) of the top's mean, inside the 40 ps hold margin of the slice's PHY inputs (A1).

In shift, ``make scan-sim-top`` on the final netlist holds all 64 PHY control and output-enable ports idle through
the whole shift, and the top bench's ``test_mode`` run holds every PHY pin at the idle vector through 1,000 shift
cycles while every ``phy_*_clk`` gives as many edges as ``tclk``.

Open
----

* The top's port buffer takes about 33 ps (SS) and 15 ps (FF) of the PHY rows' insertion; a stronger clock buffer
  on those eight ports was not tried.
* The flat pclk global skew on that build was 118.2 ps at SS against 120 ps. The top's clock tree, not the
  forwarded clocks, set it: clock gates of the west end far from their registers (``top-clock-skew.rst``, where it
  came down to 101.8 ps).
