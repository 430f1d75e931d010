Integration notes
=================

Evora-APG is delivered as one hard block, ``evora_apg``, for the pin ASIC's row between the north and south PHY
rows. Inside it the slice ``apg_slice`` is hardened once and placed eight times, the north copies as drawn (R0) and
the south copies mirrored (MX). These notes are for the chip team that places the block. Ports and registers are
specified in the interface document, and the design in the specification.

Views
-----

``make handoff`` collects every view under ``build/handoff/eco`` from the routed databases of both levels of the
design that is handed off, the metal-only ECO of metal revision 1 (``make eco``); ``make handoff HANDOFF=base``
collects the base's under ``build/handoff/base``. None of them is committed. The folder's ``manifest.txt`` names the
design and lists each file with its checksum, the command and build folder that made it, and the commit of the
sources behind that run (the last commit that changed any file recorded in the run's stage stamps, the base's with
the ECO's for the ECO). The target fails when a recorded source differs from the working tree, and it reads every view back
before it ends (``scripts/view_check.py``): each LEF's signal pins against the netlist's ports, and each Liberty's
clocked arcs against the clocks that the level's SDC puts on its ports.

.. list-table::
   :header-rows: 1

   * - folder
     - content
     - made by
   * - ``gds/``
     - ``evora_apg.gds`` (the top with the slice's layout in its eight placed copies, the PLL as an empty cell),
       ``apg_slice.gds``
     - ``make top-gds``, ``make slice-gds``
   * - ``lef/``
     - ``evora_apg.lef`` and ``apg_slice.lef`` (abstracts, each layer in use blocked over the block), ``apg_pll.lef``
     - ``flow/handoff/top_abstract.tcl``, ``flow/slice/abstract.tcl``, ``views/``
   * - ``lib/``
     - ``evora_apg_{ss,tt,ff}.lib`` and ``apg_slice_{ss,tt,ff}.lib`` (block timing models), ``apg_pll_{ss,tt,ff}.lib``
     - ``flow/handoff/top_timing_view.tcl``, ``flow/slice/timing_view.tcl``, ``views/``
   * - ``netlist/``
     - ``evora_apg.v`` (slices as instances of ``apg_slice``), ``apg_slice.v``
     - ``make route-top``, ``make route-slice``
   * - ``spef/``
     - ``evora_apg.spef`` (the top without the slices' insides), ``apg_slice.spef``
     - the route stage of each level
   * - ``sdc/``
     - ``evora_apg.{func,shift}.sdc``, ``apg_slice.{func,shift}.sdc``
     - ``constraints/``
   * - ``budgets/``
     - ``apg_slice.budgets.csv`` and the table below with its measured margins
     - ``constraints/``, ``make budgets-table``

ASAP7 has one set of extraction rules, so one SPEF a level serves every corner. Each timing model is written in a
session that holds only its own corner, from constraints without ``set_driving_cell``, so that the fast model carries
fast clock-to-output delays and no driver's delay enters its arcs. The SDC files source the sign-off installation's
``sdc.tcl`` for ``at_mean_arrival``, which makes every port delay count from the mean clock arrival at the level's
registers; a chip-level tool without it reads the same figures against the clock's source.

Placement in the chip
---------------------

The block's north and south edges abut the PHY rows. Every PHY port sits on those edges directly over its slice's
pin, and every other port is on the west edge. The slice array is 551 um wide and centred on the PLL at mid-spine,
so the PHY rows see pins only over the middle of the block, and the rest of both edges carries no pin. The block
routes signals on M1 to M7. M8 and M9 carry its power grid and the bumps.

Power
-----

VDD and VSS come from bumps on M9. The top's grid feeds each slice's M6 supply pins through an M9/M8 mesh and M7
straps, and the spine's rails through the same straps. VDDPLL is a separate net fed from its own bump straight over
the PLL, with M9 and M8 straps down to the PLL's pins. The core grid stops at the PLL on every layer, so VDDPLL is
never joined to VDD, and the chip must not join them either. The PLL draws 6 mW from VDDPLL at core voltage.

The static IR limit of 2% (12.6 mV at 0.63 V) counts from the bump to a cell's supply pins and is shared out between
the levels: 0.6% inside the slice, from its M6 pins to its cells, and 1.4% at the top, from the bumps to the slices'
pins. The slice's own sign-off run measures VDD 0.56% and VSS 0.54% (at most 0.6%) (``signoff run signoff/apg_slice.toml``,
``build/signoff/apg_slice``).

The top's grid is sized in the specification's Power section. Over the slice array, M7 straps stand every 5.4 um
a net, each over a segment of a slice's M6 supply pins of its own net, and M8 straps 1.6 um wide every 5.4 um a net;
M9 carries the bump rows (10 um + n x 20 um). The bump feed points that sign-off uses are
``signoff/evora_apg.power.toml``, written by the grid stage (``make top-power-sources``). In the whole runs of
commit d29a4d7 the top's own drop, bumps to the slices' pins, is VDD 0.95%, VSS 0.78% and VDDPLL 0.52% (at most
1.4%) (sign-off's ``ir``, which puts each slice's load in at the middle of each of its M6 pin segments), and the
drop as the cells see it, over both levels with the slices' own cells as the load (``make ir-flat``), is VDD 1.238%,
VSS 0.963% and VDDPLL 0.925% (at most 2%). Both solve at the typical corner's 0.7 V with the power of sign-off's
workload. At the slow corner (``make ir-flat-ss``: the standard cells' power from the slow Liberty with the same
workload, the memories at their estimates, solved at 0.63 V) the flat drop is VDD 1.235%, VSS 1.060% and VDDPLL
1.141%. The worst VDD cell is a clock buffer of the fail link's output registers at the west end; in the slices it
is a clock buffer beside the delay lines' register files (VDD 0.872%, of which 0.637% inside the slice, above the
slice's 0.6% share). The memories' and the PLL's loads are the specification's estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - what the chip provides
   * - refclk
     - ``refclk``
     - 100 MHz reference of the PLL; held low while scan shifts
   * - aclk
     - ``aclk``
     - 600 MHz AXI4-Lite clock, asynchronous to pclk
   * - tclk
     - ``tclk``
     - 100 MHz shift clock; both clock muxes select it while ``test_mode`` is 1
   * - pclk
     - none (from the PLL)
     - nothing: the block makes pclk at 1.2 GHz from refclk and forwards it

The block's own pclk insertion and skew are measured flat across both levels by ``make clock-flat``; the record of
the latest run is ``runs/flat-timing.rst``.

Forwarded clocks
~~~~~~~~~~~~~~~~

Each slice forwards its own clock to its PHY row: ``phy_n0_clk`` to ``phy_n3_clk`` on the north edge and
``phy_s0_clk`` to ``phy_s3_clk`` on the south edge, each right in front of the middle of its slice. The clock leaves
the slice's clock root: the slice's forwarded-clock buffer hangs on the slice's pclk pin, ahead of the slice's own
tree, and drives the wire across the slice to its ``phy_clk`` pin; at the top one port buffer (BUFx2) drives the port.
So it leaves well ahead of the slice's registers, and the PHY row has room to build its own clock network behind the
port. It is never gated: it runs whenever pclk runs, stops with it, and carries ``tclk`` in test mode.
``pclk_out`` forwards the pclk root at the west edge, beside the fail link, for the fail-memory block. The constraints
put a generated clock on each of these nine ports.

The PHY and fail-link budgets count from the top's mean pclk arrival as the top's constraints read it (sign-off's
mean arrival at the registers, which the 290 ps budgets start from); this is the one reference for every receiver,
and each receiver's network must bring its registers' edge to it. Each PHY row must add, behind its port, the
insertion below: the top's mean less the forwarded clock's arrival at the port. Its window is the range of insertion
over which every PHY port of its copy still meets setup and hold in the top's timing: shorter by the least of the
outputs' setup slack and the ``dq_in`` hold slack, longer by the least of the outputs' hold slack and the ``dq_in``
setup slack, read with the derates and uncertainties of sign-off's constraints; no window starts below 0.
The figures are from ``make clock-flat-eco`` (``build/eco/checks/clock_flat_func_ss.log`` and
``clock_flat_func_ff.log``, lines "PHY row at" and "fail-memory block at"), flat over both levels' extracted
layouts, on the layouts of metal revision 1 that ``make signoff`` builds from commit d29a4d7. The top's mean as the constraints read it
was 432.6 ps at SS and 255.3 ps at FF after the PLL output; arrivals are without derates. The fail-memory block's
row is read the same way from the fail link's ports (``fail_valid`` and ``fail_data`` out, ``fail_ready`` in).
The table is written by ``scripts/clock_table.py`` from those two logs.

.. forwarded-clock-table

.. list-table::
   :header-rows: 1

   * - receiver
     - port
     - insertion to add at SS
     - window at SS
     - insertion to add at FF
     - window at FF
   * - PHY row of slice 0
     - ``phy_n0_clk``
     - 46.4 ps
     - 0 to 181.5 ps
     - 31.6 ps
     - 0 to 114.4 ps
   * - PHY row of slice 1
     - ``phy_s0_clk``
     - 46.8 ps
     - 0 to 181.7 ps
     - 32.0 ps
     - 0 to 111.4 ps
   * - PHY row of slice 2
     - ``phy_n1_clk``
     - 47.3 ps
     - 0 to 181.8 ps
     - 32.1 ps
     - 0 to 108.6 ps
   * - PHY row of slice 3
     - ``phy_s1_clk``
     - 47.3 ps
     - 0 to 181.9 ps
     - 32.1 ps
     - 0 to 108.7 ps
   * - PHY row of slice 4
     - ``phy_n2_clk``
     - 45.0 ps
     - 0 to 181.6 ps
     - 35.9 ps
     - 0 to 100.3 ps
   * - PHY row of slice 5
     - ``phy_s2_clk``
     - 45.0 ps
     - 0 to 180.6 ps
     - 36.0 ps
     - 0 to 100.7 ps
   * - PHY row of slice 6
     - ``phy_n3_clk``
     - 43.2 ps
     - 0 to 181.4 ps
     - 34.9 ps
     - 0 to 99.6 ps
   * - PHY row of slice 7
     - ``phy_s3_clk``
     - 43.1 ps
     - 0 to 180.5 ps
     - 34.8 ps
     - 0 to 99.6 ps
   * - fail-memory block
     - ``pclk_out``
     - 113.7 ps
     - 27.1 to 115.4 ps
     - 57.9 ps
     - 30.9 to 97.5 ps



The windows are wide at SS (the PHY outputs keep 159.7 to 194.8 ps of setup slack and ``dq_in`` 134.5 to 138.2 ps)
and narrower at FF, where hold binds: the PHY outputs keep 64.3 to 82.9 ps of hold slack and ``dq_in`` 45.6 to
47.0 ps. A PHY row's network built to its SS figure out of the kit's cells comes out at about that figure / 1.7 at FF
(the ratio of the top's mean, 432.6 / 255.3): about 27 ps for the western pairs against 31.6 to 32.1 ps asked, and
about 26 ps for the eastern pairs against 34.8 to 36.0 ps, so within about 10 ps of the figure and well inside every
FF window. Each forwarded clock reaches its port 56.9 to 57.1 ps (SS) and 39.1 to 39.2 ps (FF) before its own
slice's mean: the slice's buffer on its clock root, the wire across the slice and the top's port buffer.

The fail-memory block's window is the narrowest, because ``fail_ready`` keeps only 1.8 ps of setup slack at SS (the
fail merge decides it in the same cycle as the slices' ``fail_valid``), so its network must add at least 27.1 ps and
at most 115.4 ps behind ``pclk_out`` at SS, and 30.9 to 97.5 ps at FF. The project's own nominal mean over every
register clock pin of the spine and the slices (442.7 ps at SS, 260.6 ps at FF in the same run) lies
10.1 ps (SS) and 5.3 ps (FF) after the constraints' reading; a receiver built to it sits
that much later, inside every window above. The interface document lists each port's arrival.

Port budgets at the top
-----------------------

Every port delay counts from the mean pclk (or aclk) arrival at the block's registers, with a minimum of 0, and holds
at every corner. Inputs are driven by a BUFx4 cell in the block's own analysis.

.. list-table:: Functional mode (``constraints/evora_apg.func.sdc``)
   :header-rows: 1

   * - ports
     - clock
     - input delay, max/min (ps)
     - output delay, max/min (ps)
     - load (fF)
   * - ``phy_*`` but the clocks (abutted PHY rows)
     - pclk
     - 290 / 0
     - 290 / 0
     - 4
   * - ``fail_ready``, ``fail_valid``, ``fail_data``
     - pclk
     - 415 / 0
     - 415 / 0
     - 10
   * - ``s_axi_*``
     - aclk
     - 750 / 0
     - 750 / 0
     - 10
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - pclk
     - 333.333 / 0
     - 333.333 / 0, no setup check
     - 10
   * - ``scan_in[35]``, ``scan_out[35]``
     - aclk
     - 666.667 / 0
     - 666.667 / 0, no setup check
     - 10
   * - ``pclk_out``
     - pclk (forwarded)
     - -
     - -
     - 10
   * - ``phy_<n|s><p>_clk``
     - pclk (forwarded)
     - -
     - -
     - 4
   * - ``rst_n``
     - none
     - at most 833.333 ps to the reset synchronizers' clears, no hold check
     - -
     - -

In shift mode (``constraints/evora_apg.shift.sdc``) and in stuck-at capture mode
(``constraints/evora_apg.capture.sdc``) the tester drives and samples every port at 40% of the tclk period: 4,000 ps
max and 0 min against tclk, with 10 fF on every output.

Partition budgets
~~~~~~~~~~~~~~~~~

The slice's port budgets come from the top's, as the specification derives them, and hold for both orientations,
since mirroring changes no distance from a slice pin to its port or its spine register. The table below is generated
from ``constraints/apg_slice.budgets.csv``, which is the one source of the figures. ``make budgets-sdc`` holds the
slice's SDC of each mode to it, the constants on test_mode and scan_en included, and ``make budgets`` holds every
slice copy's port paths in the flat timing (both levels' parasitics, functional, shift and capture modes, SS and FF)
to it. A port's outside figure is its latest or earliest arrival at the
slice's first cell behind the pin, over the paths timed in one cycle, or the setup or hold requirement at its last
cell before the pin, less that copy's mean clock arrival; the margin is the budget less that figure (for a min, the
figure less the budget). A driver is held as the slew at the first cells behind an input, against the slew that the
budget's driving cell gives the slice alone when fed by the same input edge as the top's last cell before the pin.
A negative margin means the top uses more than the slice was given.

.. include:: budgets.rst

The budgets are derived from the top's paths as measured flat (``runs/budgets.rst`` gives the runs). Where the
top's path is what it must be (the PHY ports' buffers and padding, the column registers' buses, the merge's grant and
data mux, the far copies' scan wires in shift mode) the slice's budget is that path with a margin. The top stands a
buffer of its own beside every slice pin that switches, a BUFx12f before each input and a BUFx6f after each output,
so the slice sees the specification's BUFx4 drive and a load of at most 10 fF whatever the top's wire. A chip that
places the slice anew must keep such a buffer at every pin, or time the slice against its own paths.

Reset and mode changes
----------------------

``rst_n`` asserts asynchronously. In functional mode each clock domain releases it through its own synchronizer,
and pclk's reset is released only after the PLL reports lock and pclk has run 16 cycles. The PHY outputs stay at
their idle levels (CE#, WE# and RE# high, CLE and ALE low, DQ output enable off) and ``fail_valid`` stays low from
the moment reset is asserted until the slices have left reset, and again whenever lock is lost. The PLL's enable and
configuration are written over AXI4-Lite. A request to a pclk register before pclk is ready completes with SLVERR.

``rst_n`` must be asserted across every change of ``test_mode``. In test mode each domain's reset comes straight from
``rst_n`` and the PLL's enable is held at 0. The PHY outputs are held at their idle levels whenever ``test_mode`` is
1, so no shift data reaches a NAND package, while the forwarded PHY clocks keep running on tclk (the fix of design
review A5). Layouts built from sources older than that change lack the clamp: the manifest's commits tell which a
set of views comes from.

Test
----

There are 36 scan chains. Slice *s* has four, on ``scan_in``/``scan_out`` bits 4\ *s* to 4\ *s* + 3 (636 or 637
stages each), and the spine has four: bits 32 to 34 on pclk (881 stages each) and bit 35 on aclk (407 stages).
The stage counts are those of the chain files that the stitch stages write (``build/slice/scan_chains.txt``,
``build/top/scan_chains.txt``, from ``make route-slice route-top``). In shift mode (``test_mode`` = 1,
``scan_en`` = 1) both clock muxes select ``tclk`` at 100 MHz. ``refclk`` must be held low while shifting and
capturing: the PLL interface's refclk registers are not on the chains, and the test modes' timing assumes they keep
their values. Every scan flop has only an inverting output, so each chain inverts at every stage. A stuck-at pattern
gives one capture pulse on ``tclk`` at 100 MHz with ``scan_en`` = 0 and ``test_mode`` = 1 between a load and an
unload; capture mode times every functional path on that pulse at both levels, the paths between the aclk and pclk
registers among them, so the pattern generator may capture in both domains on the same pulse.

What each timing model leaves out
---------------------------------

.. list-table::
   :header-rows: 1

   * - model
     - what it leaves out
   * - ``apg_slice_{ss,tt,ff}.lib``
     - Shift and capture modes: it is written from the functional constraints, whose paths inside the slice are
       those of capture mode at the shorter period. The setup checks of ``scan_in`` (only hold arcs
       remain) and of ``scan_out``, which are false in functional mode. It keeps the combinational arcs from
       ``ctl_phy_idle`` to the PHY outputs and ``fail_valid`` (the idle clamp); that input has two cycles for setup,
       which the model does not show. The SRAMs' views are typical only, so every corner's model carries their
       typical delays with a 10% derate.
   * - ``evora_apg_{ss,tt,ff}.lib``
     - Every port timed against pclk: pclk starts at the PLL's output pin, not at a port, so the model has arcs only
       for the AXI4-Lite ports (252 arcs against aclk) and for refclk (4), and the 882 port bits that the SDC times
       against pclk have none (``make handoff``, ``build/handoff/eco/view_check.log``). The PHY, fail-link, scan and
       ``pclk_out`` ports are therefore specified by the port budgets above, against the forwarded clocks. Shift and
       capture modes.
       Exceptions given with ``-through`` or ``-to``, which the writer leaves out, so the model can be tighter than
       the block. The slices enter it by their own timing models.
   * - ``apg_pll_{ss,tt,ff}.lib``
     - The delay from REFCLK to CLKOUT, which is not characterized, so CLKOUT has no arc. LOCK has no clock.
