Top: flat pclk skew at SS and sign-off's port skew, the west end's clock gates
==============================================================================

Runs: ``make route-top clock-flat`` at 8 threads, before (commit 49eb1c4) and after (commits af53b65 and dc09bc9)
the changes to ``flow/top/cts.tcl``; the slice's layout is the same in all. Sign-off's ``clocks``, ``slack`` and
``electrical`` on the trials: ``signoff run signoff/evora_apg.toml --only clocks,slack,electrical``. The diagnosis was read from the routed top with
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

Second step: sign-off's port skew
---------------------------------

The whole sign-off run of a clean checkout of af53b65 (``make signoff SIGNOFF_FLAGS=--record``) passed 29 checks at
the top and failed one::

    FAIL  clocks       11 of 13 items passed, 644 s
            fail port_skew/func/SS/pclk: 0.071619 ns (at most 0.041667), u_fmerge.u_out.skid_data_q[19]$_SDFFE_PP0P_/CLK
              at 0.5669, mean 0.4953; 1 of 138 port registers over

``skid_data_q[19]`` is a port register because it heads scan chain 32 (``scan_in[32]`` to its SI). The move had
brought its gate beside it, but every gate on the west leaf still had a root buffer of its own behind it, and its
clock pin was balanced with the free registers beside it, so the gated registers saw pclk 50 to 85 ps after the free
ones of the same leaf.

The fix takes each gate's clock further up its leaf tree: after the tree is built, a gate whose registers come more
than 25 ps after the mean of its leaf's free registers (placement estimates) takes its clock from the input of the
tree buffer that feeds it, one buffer earlier, and again until it is within that or reaches the leaf's driver. The
earlier gated registers then left hold ends of the fail link (``fail_ready`` to ``u_fmerge.u_out.main_data_q``) at
+1.1 ps in shift mode at FF on the extracted top, which sign-off reads about 3 ps worse than the flow; the ECO stage
now counts a hold end under 3 ps as missing (``ECO_HOLD_FLOOR``) and repairs it to its margin of 5 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - gates
     - routed top after the ECO stage
     - sign-off
   * - af53b65
     - beside their registers
     - setup +3.2 ps, hold +14.4 ps
     - port skew 71.6 ps at SS (limit 41.7), 51.2 ps at TT
   * - one level up for every gate, each with its own root buffer
     - 21 raised
     - setup +3.2 ps, hold +5.3 ps
     - port skew 57.4 ps at SS
   * - one level up, no root buffer behind the gates
     - 21 raised
     - the ECO stage left 2 hold ends (the gated registers now 40 ps early)
     - not run
   * - up until within 15 ps
     - 46 steps
     - setup +3.3 ps, hold +3.1 ps
     - clocks pass; hold in shift mode at FF -0.04 ps (one end)
   * - ECO hold margin 10 ps
     - 46 steps
     - the ECO stage left 51 hold ends
     - not run
   * - up until within 25 ps (dc09bc9)
     - 38 steps
     - hold +1.1 ps before the ECO stage, +5.0 ps after it with its 3 ps floor; setup +6.8 ps
     - clocks 13 of 13, slack 42 of 42, electrical 13 of 13

On the layouts of dc09bc9, ``make clock-flat``: pclk global skew 65.1 ps at SS and 39.9 ps at FF, insertion
562.2 ps (SS, late), flat setup +12.2 ps at SS and hold +14.7 ps (functional) and +6.2 ps (shift) at FF.

Open: the ECO test's own tightened case (``tests/cases/eco/tight_gap.sdc``) no longer makes a setup miss on this
layout; the test now takes the routed top's own hold ends under the floor as its small miss, so the tightened case
is not exercised.
