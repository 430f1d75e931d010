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

The block makes pclk itself from ``refclk`` and forwards it on ``pclk_out``. The PHY and fail-link budgets count from
the mean arrival of pclk at this block's registers, so the network that clocks the PHY rows and the fail-memory block
must deliver its edge at that mean. The insertion from the PLL output to the registers and the skew are measured by
the project's own clock script.

The PHY rows are clocked from ``pclk_out`` at the west end. Over the length of the block that network cannot keep the
same offset from this block's clock at both corners, so the PHY budgets hold at one corner only unless the PHY is
clocked from a point near each slice. This is open: a forwarded clock at each slice's outer edge, tapped early in the
slice's tree, is the proposed fix, and it needs the PHY rows' clocking data.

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
stage. ``rst_n`` must be asserted across every change of ``test_mode``.
