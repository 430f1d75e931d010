Top: flat pclk skew at SS, the west end's clock gates
===================================================

Runs: ``make route-top clock-flat`` at 8 threads, before (commit 49eb1c4) and after (commit af53b65) the change to
``flow/top/cts.tcl``; the slice's layout is the same in both. The diagnosis was read from the routed top with
``pclk_leaf_*`` and each clock gate's arrival, no OCV derate, at the slow corner.

Failing line
------------

``make clock-flat`` at commit 49eb1c4 (and at 1c30fac, whose top was laid out by the same flow)::

    open pclk global skew 122.1 ps at ss (limit 120.0) (listed as clock_flat_skew_ss)
    pclk global skew at ss: 122.2 ps (gen_slice_2_u_slice/u_fmt.pc_q3[7]$_SDFF_PP0_/CLK to
      u_fmerge.u_out.skid_data_q[24]$_SDFFE_PP0P_/CLK)

Cause
-----

The spine registers alone spread over 113.6 ps (479.1 to 592.7 ps), against 25.1 ps inside each slice. All of
the late ones hang on the west end's leaf, ``pclk_leaf_west`` (741 registers), behind clock gates. Placement had
left 14 of the leaf's 21 clock gates (``ICGx1``) at x = 41 um, on the west region's east edge, beside their enable
logic, while their registers, the fail link's output skid registers, lie in the west port region at x = 0 to
16 um. Each gate's output then crossed 27 um to six or seven registers: the gates' clock pins saw pclk at 481 to
484 ps, like the rest of the leaf, but their registers at 568 to 593 ps, 50 ps after the free registers of the same
leaf. The tree builder does not balance gated branches against free ones.

Fix
---

Before the leaf trees are built, each clock gate on a leaf whose registers' centre lies more than 5 um away moves
to that centre and into its registers' placement group (here ``west_fail``); the legaliser then finds it a site. 20
gates moved. The gate stays ``ICGx1``: the slice and the top use one named gate.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (``make clock-flat`` unless named)
     - 49eb1c4
     - af53b65
   * - pclk global skew, SS, nominal
     - 122.1 ps (limit 120)
     - 101.8 ps
   * - pclk global skew, FF
     - 62.7 ps
     - 57.7 ps
   * - spine registers' spread, SS
     - 113.6 ps
     - 92.2 ps
   * - latest register, SS
     - 592.7 ps
     - 573.2 ps (still a fail-link output register, now behind a gate beside it)
   * - pclk insertion, SS, late (5% derate)
     - 622.3 ps (limit 650)
     - 601.9 ps
   * - flat setup WNS, functional, SS
     - +11.5 ps
     - +10.9 ps
   * - flat hold WNS, functional, FF
     - +14.7 ps
     - +14.7 ps
   * - routed top (``build/top/8_eco.rpt``): setup WNS, hold WNS
     - +2.2 ps, +17.2 ps
     - +3.2 ps, +14.4 ps
   * - detailed router violations
     - 0
     - 0

The flat figures of 49eb1c4 are of the top after its ECO stage: from that commit on, the project's flat checks
read ``final.v``, ``final.spef``, ``final.def`` and ``8_eco.odb``, the files sign-off reads; before, they read the
routed stage's files from before the ECO. The pending row ``clock_flat_skew_ss`` came off with this change.
