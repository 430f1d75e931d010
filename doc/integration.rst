Integration notes
=================

Evora-APG is delivered as one hard block, ``evora_apg``, for the pin ASIC's row between the north and south PHY
rows. Inside it the slice ``apg_slice`` is hardened once and placed eight times, north copies as drawn (R0) and south
copies mirrored (MX). This note is for the chip integrator. Ports and registers are in the interface document.

Views
-----

The slice's views are built by ``make route-slice slice-views slice-gds``; none of them is committed. The top's
GDS, abstract and timing models have no make stage yet, so today the block is handed over as its routed database
(``build/top/7_route.odb`` and ``.def``) with the views below.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - slice GDS, abstract and timing models
     - ``build/slice/final.gds``, ``build/slice/apg_slice.lef``, ``build/slice/apg_slice_{ss,tt,ff}.lib``
   * - PLL views
     - ``views/apg_pll.lef``, ``views/apg_pll_{ss,tt,ff}.lib``, model ``tb/models/apg_pll.sv``
   * - netlists and parasitics
     - ``build/slice/final.v``, ``build/slice/final.spef``, ``build/top/7_route.v``, ``build/top/7_route.spef``
   * - constraints
     - ``constraints/evora_apg.func.sdc``, ``constraints/evora_apg.shift.sdc``
   * - partition budgets
     - ``constraints/apg_slice.func.sdc``, ``constraints/apg_slice.shift.sdc``

Each timing model is written in a session with only its own corner loaded, from constraints without a driving cell,
so that the fast model carries fast clock-to-output delays.

Placement in the chip
---------------------

The block's north and south edges abut the PHY rows. Every PHY port sits on those edges directly over its slice's
pin, and every other port is on the west edge. The slice array is 551 um wide and centred on the PLL at mid-spine,
so the PHY rows see pins only over the middle of the block; the rest of both edges carries no pin.

Clocks
------

The block makes pclk itself from ``refclk``. The PHY and fail-link budgets count from the top's mean pclk arrival,
the mean over every register clock pin of the spine and the slices, and this is the one reference for every receiver.
Its insertion from the PLL output and the skew are measured by the project's own clock script (``make clock-flat``).

Forwarded clocks
~~~~~~~~~~~~~~~~

Each slice forwards its own clock to its PHY row: ``phy_n0_clk`` to ``phy_n3_clk`` on the north edge and
``phy_s0_clk`` to ``phy_s3_clk`` on the south edge, each right in front of the middle of its slice. The clock leaves a
buffer on the slice's own clock tree, so it follows that slice's registers at both corners, and it is never gated: it
runs whenever pclk runs, stops with it, and carries ``tclk`` in test mode. ``pclk_out`` forwards the pclk root at the
west edge, beside the fail link, for the fail-memory block. The constraints put a generated clock on each of the nine
ports.

Each receiver's network must bring its edge to the top's mean. The table gives what is left to each, the top's mean
less the port's arrival, with the arrivals measured flat over both levels' extracted layouts without derates
(``make clock-flat``, ``build/checks/clock_flat_func_ss.log`` and ``clock_flat_func_ff.log``).

.. list-table::
   :header-rows: 1

   * - receiver
     - port
     - insertion left at SS
     - insertion left at FF
   * - PHY rows of pairs 0 and 1
     - ``phy_n0_clk``, ``phy_s0_clk``, ``phy_n1_clk``, ``phy_s1_clk``
     - -17.9 to -19.0 ps
     - -7.1 to -7.7 ps
   * - PHY rows of pairs 2 and 3
     - ``phy_n2_clk``, ``phy_s2_clk``, ``phy_n3_clk``, ``phy_s3_clk``
     - -43.7 to -44.6 ps
     - -30.2 to -30.7 ps
   * - fail-memory block
     - ``pclk_out``
     - +184.3 ps
     - +113.5 ps

For the PHY rows the figure is negative: the clock reaches the port after the mean, since it passes the slice's
buffer and the top's port buffer after the slice's own tree, and the eastern pairs sit behind the longer east branch
of the trunk. No insertion is left to them. A PHY row's own insertion behind the port adds to the offset, and it must
take the sum into its 290 ps budgets: its read data leaves that much later, and it captures our outputs that much
later, against outputs that are constrained only to change no earlier than the mean. The fail-memory block has room
to add its network's insertion, and since its two figures scale as cell delays do, a network of the kit's cells that
meets the slow figure meets the fast one within a few ps. The top's mean is 491.0 ps at SS and 305.1 ps at FF after
the PLL output, and each slice's own mean lies within 14.8 ps of it.

Power
-----

VDD and VSS come from a bump array on M9 at a 40 um pitch per rail with 16 um pads, through an M9/M8 mesh and M7 to
each slice's M6 pins. VDDPLL is a separate net fed from its own bump straight over the PLL and is never joined to VDD;
the VDD straps on M8 and M9 are cut there. The static IR limit of 2% is shared between the levels, planned as 1.4% at
the top to a slice's pins and 0.6% inside the slice.

Test
----

There are 36 scan chains: four in each slice (``scan_in``/``scan_out`` bits 4\ *s* to 4\ *s* + 3 for slice
*s*) and four in the spine (bits 32 to 34 on pclk, 35 on aclk). In shift mode (``test_mode`` = 1, ``scan_en`` = 1)
both clock muxes select ``tclk`` at 100 MHz. ``refclk`` must be held low while shifting: the PLL interface's refclk
registers are not on the chains, and shift-mode timing assumes they keep their values. The scan flops invert at every
stage. ``rst_n`` must be asserted across every change of ``test_mode``. While ``test_mode`` is 1 every PHY output
shows the idle vector (CE#, WE# and RE# high, CLE, ALE, WP#, DQ, the DQ output enable and the strobe low), so the
NAND packages see no shift data, and every ``phy_*_clk`` and ``pclk_out`` carries ``tclk``.
