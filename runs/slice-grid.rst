Slice power grid over the memories
==================================

The slice's first whole sign-off run (``build/signoff/full_slice.log``) failed static IR drop while the average drop
was 0.18 mV:

.. code-block:: text

   fail drop/VDD: 2.6666 % (at most 2), 18.7 mV at u_cmp.u_delay0.u_rf (35.278, 81.888)
   fail drop/VSS: 2.851 % (at most 2), 20 mV at u_cmp.u_delay0.u_rf (35.278, 81.12)

The drop was local. The memories bring their supplies as M4 rails, 0.096 um wide, and the core's M5 straps, 5.4 um
apart, gave each rail of a register file a single two-cut via where one strap happened to cross it (VDD at
x = 34.524 um). Sign-off puts 8.1 mW on each register file (6.6 mW from its Liberty view and 1.5 mW from
``power.macro_mw``), and its solver feeds a memory at the middle of every rail. ``ir/VDD.current.csv`` showed
0.8 to 1.6 mA on each rail's via, after 0.75 um of rail, and 2.8 to 3.9 mA on each via from that 0.12 um strap up to
the M6 pins.

Every memory now has M5 straps of its own, 0.216 um wide, with one bar via on each M4 rail they cross and vias up
to the M6 pins above: every 0.864 um over the register files and every 1.152 um over the larger memories, which
leaves about 40% of the M5 tracks over them free for signals. The macro halo of the grid was cut to 0.4 um, since at
2 um pdngen dropped each register file's straps inside its neighbour's halo and the rail nearest the other file lost
its vias. The supply pins are unchanged, 17 M6 shapes a net. The pitches came from a trial script that rebuilt
the grid on the routed slice and ran the same solver. A first run (``slice-grid-sparse``) put the larger
memories' straps every 2.304 um. The run kept here (``slice-grid``) has the denser straps, which cut those
memories' own drop by a third to a half.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``slice-clean-r1``)
     - ``slice-grid-sparse``
     - ``slice-grid``
   * - IR drop, VDD
     - 2.67% (18.7 mV)
     - 0.36% (2.50 mV)
     - 0.41% (2.90 mV)
   * - IR drop, VSS
     - 2.85% (20.0 mV)
     - 0.38% (2.64 mV)
     - 0.38% (2.64 mV)
   * - register files, VDD / VSS
     - 18.7 / 20.0 mV
     - 2.50 / 2.64 mV
     - 2.50 / 2.64 mV
   * - 256x128 and 256x64, VDD / VSS
     - 1.9 / 2.0 mV
     - 0.97 / 1.00 mV
     - 0.64 / 0.53 mV
   * - power
     - 51.2 mW
     - 51.5 mW
     - 51.5 mW
   * - sign-off setup (SS) / hold (FF) slack
     - +72.5 / +14.0 ps
     - +55.7 / +7.4 ps
     - +65.7 / +10.9 ps
   * - routed setup WNS / hold (``7_route.rpt``)
     - +72.5 / +14.5 ps
     - +47.0 / +11.1 ps
     - +63.4 / +11.6 ps
   * - utilization (plan's definition)
     - 62.8%
     - 62.7%
     - 62.7%

In ``slice-grid`` the worst VDD point is a clock buffer beside bank 1 (2.9 mV at ``clkbuf_3_3__f_pclk``, 92.34,
15.93), fed by the M1 and M2 rails from the nearest core strap 1.6 um away. Both runs are within the 0.6% that the
plan gives the slice. The two runs differ only in the larger memories' strap pitch, and their worst setup paths
differ in kind (a 16-bit add in ``u_agen`` against the ``rst_n`` port), so the timing spread between them reads as
placement variation. Global routing first overflowed 1,410 tracks in ``slice-grid`` against 1,278 before, and
ended with none.

The sign-off run was ``signoff run signoff/apg_slice.toml --only grid,power,ir,routing,drc,slack,electrical -j 4
--out build/signoff/ir_slice_m`` (log ``build/signoff/ir_slice_m.log``), and all seven passed. ``lvs``, ``macros``
and ``placement`` passed in ``build/signoff/ir_slice_m_lvs``. The drc check ran on 36 of the die's 140 windows and
found nothing beyond the stock classes. The flow's KLayout deck also ran on six windows that cover all six
memories, with the memories' LEF pins drawn in. Its only other markers lay on those pins or on shapes cut at the
window edges. ``make utilization-slice floorplan-check-slice vt-slice scan-check-slice`` passed. Not run: the top's
IR analysis with this slice and the sum of the two levels' drops.
