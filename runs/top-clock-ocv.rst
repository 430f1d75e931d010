Top: pclk skew judged with OCV and common path pessimism removed
================================================================

Runs: ``make route-top`` and ``make clock-flat-func-ss clock-flat-func-ff`` at 8 threads on the slice of release
1.5 (unchanged, ``final.def`` 41bb5328d763), with ``apg_pllif``'s mend of commit 10609ff in the top's RTL. Sign-off's
``slack`` on the last layout: ``signoff run signoff/evora_apg.toml --only slack``. The diagnosis was read from the
flat session's tree walk, grouping the spine's sinks by their leaf driver and clock gate.

The measure
-----------

The flat check judged skew as the latest less the earliest arrival without derate, and reported the derated spread
beside it. The targets ask for the slow corner with OCV, so the check now walks pclk's tree from ``u_pll/CLKOUT``
and, over every pair of register and SRAM clock pins, takes the later one's late arrival less the other's early
arrival less the late less the early arrival at the pin where their paths part (commit ed3dd34). The walk must reach
every sink once. Its first run failed that check on the database's escaped names::

    FAIL pclk tree: 22660 of 23242 sinks not reached, 0 reached more than once

Failing line
------------

On the layout of release 1.5's flow with the mended RTL::

    late    545.7 ps gen_slice_7_u_slice/u_sreg.lfsr_taps_q[3]$_SDFFE_PP0P_/CLK
    early   395.1 ps u_fmerge.u_out.skid_data_q[12]$_SDFFE_PP0P_/CLK
    paths part at pclk_root/Y, common path pessimism 11.6 ps
    FAIL pclk skew 139.1 ps at ss with OCV and common path pessimism removed (limit 120.0)

The nominal skew was 85.7 ps. The early arrival is about 0.90 of the nominal one and the late 1.05, so with the two
sinks parting at the root buffer the nominal spread and the insertion both count.

Causes
------

- The east half's slices came 25 ps after the west half's (505 against 480 ps nominal). The tree stage's trunk
  delay buffers, meant to go ahead of both quarter branches, were put at the quarter buffers' inputs, and the west
  quarter's input was by then the end of its own four delay buffers, so the east branch passed them too.
- One clock gate on the west end's leaf (seven fail link output registers) had stepped up its leaf tree when its
  registers came 26 ps late at the tree stage; one step is about 40 ps, and routed they were 50 ps before the rest
  of the leaf (434 ps), the earliest sinks of the tree.
- The tree stage balances on wires estimated from the placement. Routed, the long trunk nets run largely on M5 to
  M7, and their arrivals were 20 to 40 ps earlier than estimated (``pclk_tap_3`` 304.3 against 265.5 ps, the west
  end's leaf driver 331.2 against 289.5 ps), while the PLL interface's leaf, a chain of delay buffers on short
  wires, came out as estimated and so last (518 ps).

Fixes
-----

Commit 08cac1e. The trunk delays go where the quarter branches part, found through the clock net repair's own
buffers. A gate's step up the tree is taken back when it leaves the registers further off, and an early gate takes
delay buffers. The top's ECO stage balances the routed tree again on its extracted wires, by delay buffers alone:
the earlier quarter branch at its head, then each spine leaf against the middle of its slices' flops, adding
buffers or taking out the tree stage's own, then early clock gates; each step is kept only if it brings its group
nearer. From ``build/top/8_eco.eco.rpt``::

    pclk_eco_quarter_east_011662 at the head of the east quarter branch (-15.8 ps east less west)
    slice pins, east half less west half, after: +3.2 ps
    leaf west_fail      +1 delay buffers, mean 457.0 ps against 453.3 ps
    leaf west           +1 delay buffers, mean 452.0 ps against 453.3 ps
      clock gate clockgate$_21: +1 delay buffers, mean 462.9 ps
    leaf pll_interface  -1 delay buffers, mean 460.1 ps against 453.3 ps

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (``make clock-flat`` unless named)
     - release 1.5 flow, mended RTL
     - tree stage mended (quarter, gates)
     - and the ECO stage's balance (08cac1e)
   * - pclk skew, SS, judged (limit 120)
     - 139.1 ps
     - 111.5 ps
     - 94.1 ps
   * - pclk skew, FF, judged
     - not run
     - not run
     - 67.3 ps
   * - nominal skew, SS
     - 85.7 ps
     - 54.4 ps
     - 37.5 ps
   * - insertion, SS, late (limit 650)
     - 545.7 ps
     - 481.8 ps
     - 483.1 ps
   * - flat setup WNS, functional, SS
     - +5.3 ps
     - -0.8 ps (``fail_ready``)
     - +9.7 ps
   * - flat hold WNS, functional, FF
     - not run
     - not run
     - +8.4 ps
   * - flat hold WNS, shift and capture, FF
     - not run
     - not run
     - +2.3 ps (``fail_ready`` to the fail link's output registers)
   * - fail-memory block window, SS
     - pass
     - fails (insertion 104.9 ps, window to 104.1 ps)
     - pass (114.0 ps in 30.7 to 123.7 ps)
   * - budgets, least margin (``make budgets``)
     - not run
     - not run
     - 0.7 ps, all pass

Sign-off's ``slack`` on the last layout passed 63 of 63 items, setup +19.5 ps, hold +1.6 ps.

Open
----

Hold in the test modes at FF on ``fail_ready`` to the fail link's output registers is thin (+1.4 ps in the ECO
stage's report, +1.6 ps at sign-off). The same registers need a late clock for ``fail_ready``'s functional setup at
SS (+9.7 ps): the ECO stage's smallest delay step on their leaf (a BUFx2 in SLVT, about 16 ps at SS) moved them from
11 ps early to 5 ps late against the slices' middle, and without it the functional setup misses. The window between
the two checks is about 12 ps.
