Slice area: where the standard-cell area grows, and the fixes at the cause
==========================================================================

The requirements hold the slice at 62% utilization within one point (``make utilization-slice``: standard cells,
taps and memories over the frozen core of 11,578.6 um2; the memories take 5,120.0 and the taps 60.0). At 62.0% the
standard cells, taps apart, may take 1,998.7 um2; at the window's edge (63.0%), 2,114.5.

How the account is made
-----------------------

``make area-slice`` runs ``scripts/area_account.py`` on the synthesized netlist and on the netlist that each layout
stage writes, with the cells' LEF sizes, and sorts every instance into one class (the script's header defines each):
flip-flops at their synthesized size and what the scan twin adds over it, clock gates, enable muxes (the cell
before a register's D that takes the register's own output back, where no clock gate clocks it), counter feedback
(the same cell on a gated register: counters and shift registers), reset gates (the cell before D that takes a
net of the reset's tree, and that tree), the rest of the synthesized logic by the unit whose registers or ports
it feeds, the port buffers, repair's cells by the name repair gives them (``rebuffer``, ``remap``,
``load_slew``), the area change of synthesized cells that repair resized or removed, the clock tree, hold cells,
the scan output buffers, ties and taps. Fill and decap are left out, as the utilization leaves them out. The clock
tree and hold repair share one stage (``6_cts``); their classes keep them apart. ``tests/test_slice_checks.py``
runs the script on a small netlist and sees it fail on a cell without a LEF size.

Before: layouts of c6a28ce
--------------------------

Run: ``make route-slice`` from a clean checkout of c6a28ce (8 threads), then ``scripts/area_account.py`` on it
(its figures agree with ``5_place.rpt`` and ``make utilization-slice``: 61.9% placed, 63.2% routed). Area in um2:

.. code-block:: text

   class (um2)               synthesis            scan          placed       tree+hold          routed
   flip-flops                    742.7           742.7           742.7           742.7           742.7
   scan extra                      0.0           185.7           185.7           185.7           185.7
   clock gates                    66.4            66.4            66.4            66.4            66.4
   enable muxes                   29.6            29.6            29.6            29.6            29.6
   counter feedback               24.7            24.7            24.7            24.7            24.7
   reset gates                    60.5            60.5            60.5            60.5            60.5
   logic, by unit (below)        742.6           742.6           742.6           742.6           742.6
   port buffers                    0.0             0.0            22.0            21.5            21.2
   repair: load_slew               0.0             0.0             1.2             1.1             1.1
   repair: rebuffer                0.0             0.0            93.4            93.0            98.6
   repair: remap                   0.0             0.0            26.0            25.6            30.1
   upsizing                        0.0             0.0           -14.3           -14.3           -17.1
   clock tree                      0.0             0.0             0.0            69.1            69.1
   hold cells                      0.0             0.0             2.2            45.4            72.8
   scan                            0.0             0.0             0.1             0.1             0.1
   ties                            0.3             0.3             4.6             4.6             4.6
   taps                            0.0            60.0            60.0            60.0            60.0
   total, taps apart            1667.1          1852.7          1987.7          2098.5          2133.1
   cells, taps apart             13138           13138           14926           15933           16383

The logic by unit (synthesis, um2): ``u_agen`` 420.6, ``u_sreg`` 102.9, ``u_seq`` 75.4, ``u_cmp`` 45.3,
``u_flog`` 32.8, ``u_dgen`` 29.3, ``u_fmt`` 15.5, ``u_vmem`` 0.8, other 19.5, ports 0.5.

Which classes grow, and why
---------------------------

From synthesis to the routed slice the cells grow by 466.0 um2:

- Scan, 185.7 um2 (40%). Every one of the 2,547 registers becomes an SDFHx1 (0.3645 um2) in place of a DFFHQNx1
  (0.2916): 0.0729 um2 a register. SDFHx1 is the smallest scan flop that ASAP7 has (SDFLx1 is the same size), and a
  plain flop with a mux in front (AO22x1 alone is 0.131) is larger, so the scan flop choice leaves nothing to take.
  It is the price of full scan.
- Repair at placement, 116.9 um2 net (rebuffer 93.4, remap 26.0, load_slew 1.2, ties 4.3, resizing -14.3, and the
  port buffers 22.0 on top). Most of the rebuffers (1,425 cells, +123.2 um2 by the placer's own count) are put in
  by timing-driven global placement, which buffers and sizes at overflow 0.3 and 0.18 and keeps what it did. They
  lie on many nets: the scan enable's tree takes 16.4 um2 (173 buffers), the reset port 3.5, the rest is spread
  over the logic's fanout nets, none above 1.5 um2.
- The clock tree, 69.1 um2: 338 buffers, 242 of them BUFx12. Left to the libraries' pace the tree's leaves aimed at
  a slew of 37.8 ps at the registers and drove six or seven registers each (the log's fanout figures), although
  sign-off holds ASAP7's register clock pins to 60 ps.
- Hold cells, 72.8 um2 (1,157 cells). Hold repair asked 15 ps beyond the 8 ps hold uncertainty at the tree and again
  at global route, and by default it also pads ends that already meet that margin narrowly: at global route it
  found 8 ends under the margin and put in 346 cells.

Fixes at the cause
------------------

Each idea was judged on the slice's own layout from the same synthesis, at placement and after the tree, and the
ones that hold went into one run (work trees beside the main one; 8 or 4 threads, one minute a layout):

.. list-table::
   :header-rows: 1

   * - change
     - routed cells (um2)
     - utilization
     - setup / hold (flow, ps)
     - taken
   * - none (c6a28ce)
     - 2,133.1
     - 63.2%
     - +21.8 / +14.3
     -
   * - A: global placement keeps none of its repairs (``-keep_resize_below_overflow 0``)
     - 2,132.0
     - 63.2%
     - +19.0 / +14.1
     - no: placement's electrical repair then finds 327 slew and 91 capacitance misses and puts in 555 buffers
       (48 um2), and setup repair resizes up again; the sum does not move
   * - B: the tree's leaves aim at 50 ps of slew at the slow corner (``-max_slew 50``)
     - 2,087.0
     - 62.8%
     - +22.2 / +12.7
     - yes: 34.4 um2 of tree (was 69.1), leaves driving 14 to 32 registers, skew 20.8 ps, latency 167 to 188 ps
   * - B with ``set_opt_config -spend_slack 1`` and a 20 ps setup margin
     - 2,090.0
     - 62.8%
     - +38.8 / +5.2
     - no: 7 um2 less repair, more hold cells
   * - B with hold aimed at 10 ps and padding only the ends that miss it (``-hold_missed_only``)
     - 2,063.7
     - 62.6%
     - +24.7 / +3.6
     - the padding rule yes; but hold after detailed routing fell to 3.6 ps, so the final margin moves to
       extracted wires (next row)
   * - G: B, hold padded only where it misses (10 ps at the tree, 8 ps at global route), and a repair on the
       extracted routes after detailed routing (``repair_routed_timing``: hold to 8 ps, setup kept at 15 ps, slack
       over that recovered for area)
     - 2,042.4
     - 62.4%
     - +19.7 / +8.8
     - yes
   * - the same with hold aimed at 5 ps before routing
     - 2,069.5
     - 62.6%
     - +23.6 / +8.2
     - no: the extracted repair then puts in more setup buffers
   * - G with ``rst_n``'s minimum input delay raised from 0 to 20 ps (the column's reset tree arrives at 46.9 ps at
       the earliest, flat at FF), so that the slice pads no reset path that the top already delays
     - 2,042.4
     - 62.4%
     - +19.7 / +8.8
     - no: sign-off's sdc check requires every input's minimum delay at or below 0 (``fail input_delay/func:
       rst_n: [0.02, 0.4] ns ... (min at most 0 ...)``, run build/signoff/apg_slice of this work); taken back
       before the layouts below

Looked at and left:

- Enable muxes: the ungated registers with a load enable are ``u_flog.fail_data`` and ``u_flog.skid_data`` (128
  bits each, 25.8 um2 of the 29.6). Their enable is ``head_free``, which comes from ``fail_ready``, the input with
  the latest budget (540 ps outside, 268 ps inside for its fanout to these enables); a clock gate wants its enable
  before the clock's edge reaches the gate, ahead of the registers, so gating them would cost that path the most.
  ``u_sreg.mc_stage`` (96 bits) is gated already (``clockgate$_6``); its 8.4 um2 are reset gates.
- Reset gates, 60.5 um2. The specification gives every register the synchronous reset, and the bench of release 1.1
  is locked: taking the reset off the data
  registers that nothing reads before they are written (``u_cmp.read_q``, ``u_seq.inst_used_q``, the address and
  data pipeline registers of ``u_agen``, ``u_fmt``, ``u_sreg``; about 45 um2 of these gates) is an RTL change that
  this attempt did not need, and it stays the next step if the slice must shrink further.
- Port buffers (21.8 um2): sign-off asks for a buffer at each port that switches, and the budgets count from them.

After: layouts of this work
---------------------------

Run: ``make route-slice`` and ``make area-slice`` in the work tree of the change (the same figures come again from
the clean-checkout ``make signoff`` that README names). Area in um2:

.. code-block:: text

   class (um2)               synthesis            scan          placed       tree+hold          routed
   flip-flops                    742.7           742.7           742.7           742.7           742.7
   scan extra                      0.0           185.7           185.7           185.7           185.7
   clock gates                    66.4            66.4            66.4            66.4            66.4
   enable muxes                   29.6            29.6            29.6            29.6            29.6
   counter feedback               24.7            24.7            24.7            24.7            24.7
   reset gates                    60.5            60.5            60.5            60.5            60.5
   logic, by unit (below)        742.6           742.6           742.6           742.6           742.6
   port buffers                    0.0             0.0            22.0            21.9            21.8
   repair: load_slew               0.0             0.0             1.2             1.1             1.0
   repair: rebuffer                0.0             0.0            93.4            92.8            84.4
   repair: remap                   0.0             0.0            26.0            31.3            30.4
   upsizing                        0.0             0.0           -14.3           -17.9           -21.9
   clock tree                      0.0             0.0             0.0            34.4            34.4
   hold cells                      0.0             0.0             2.2            28.5            31.2
   scan                            0.0             0.0             0.1             0.1             0.1
   ties                            0.3             0.3             4.6             4.6             4.6
   taps                            0.0            60.0            60.0            60.0            60.0
   total, taps apart            1667.1          1852.7          1987.7          2049.2          2038.6
   cells, taps apart             13138           13138           14926           15477           15567

The routed slice: 2,038.6 um2 of standard cells, 62.3% (``make utilization-slice`` passes), setup +17.9 ps and hold
+8.2 ps in the flow (``7_route.rpt``), 0 router violations, SLVT 5.5% of cells (was 7.4%). The tree: 167.5 to 188.3
ps of latency at the slow corner, skew 20.8 ps, largest register clock slew 50.3 ps. The attempt saved 94.5 um2,
of which the tree gave 34.7 and hold 41.6; the rest is the repair on extracted routes taking back slack over 15 ps.

What limits it: 62.3% lies 0.3 points over the aim of 62.0% (about 40 um2). The remaining growth over synthesis is
scan (185.7, fixed by the scan flop), the repairs at placement (about 115) and the port buffers (21.8); the reset
gates above are the largest class that an RTL change could still take.

Earlier attempts on the layout (release 1.1, layouts of 75f9189): power recovery after the tree (``repair_timing
-recover_power``, setup kept at 20 ps): 63.2%, 2,134.8 um2, setup +14.0 ps; a tree of BUFx4 and BUFx8 only:
63.3%, 2,149.6 um2. Neither touched the tree's leaf slew aim, which set the number of leaves, nor the hold
padding of ends that met their margin.
