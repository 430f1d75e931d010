Top west end: port regions, hold padding at the fail link, and the ECO stage
============================================================================

Runs of the top from the floorplan to routing with 4 threads (``make route-top TOP_THREADS=4``) in a build folder
seeded with the routed top of commit 0ec0d74. The flat figures are from ``make clock-flat CHECKS_THREADS=4``
(``scripts/clock_flat.tcl``, logs ``build/checks/clock_flat_*.log``). The port figures come from the same flat
session, ``LEVEL=flat`` with a query file as ``EXTRA_SDC`` that reports the worst path to or from the named ports.
That file is not committed. "Before" is the routed top of commit 0ec0d74 (``top-m9-strips``, the same layout as
``ci-2ddf470``).

The paths before
----------------

The flat timing of both levels at SS gave +0.6 ps of functional setup, at ``fail_data[110]``. ``fail_valid``
followed at +1.5 ps, and the other fail-link outputs were within 7 ps. The top alone read +20.6 ps on the same
path. The 20 ps between the two figures is clock reconvergence pessimism. The top's port budget counts from a gap
register, which shares the west repeater line with the output register. The flat one counts from a slice register,
which shares only the root with it.

Each output path (``u_fmerge.u_out.main_data_q[110]`` to its pin) held 4 hold-delay cells, worth 168 ps at SS. Three
of them came from the route stage. It also had an output buffer that drove a 24 um wire to the pin (74 ps). The hold check of that output had 32 ps of slack
in shift mode and 38 ps in functional mode at global route, before the route stage's hold repair. The repair was
asked for 25 ps, so that port needed no delay cell. The repair pads ends that meet the margin narrowly as well, and
it added 3 delay cells to each fail-link output. That took the setup slack of ``fail_data[110]`` from +114 ps to
+4 ps at global route. This was found by running the route stage's repairs by hand on the checkpoint of the
clock-tree stage (``6_cts.odb``).

In the placement, the west end's 1,148 registers stood in a strip of the die's full height (0 to 24 um from the
edge) at 17 to 23 um from the edge. Their logic was at 24 to 30 um. The first 16 um behind the pins held only
decap. The cells between 30 and 264 um were repeaters of the buses and the gap register slice at 136 to 152 um.
The west end's own logic was not spread out.

The fix
-------

``flow/top/floorplan.tcl``: two port regions, ``west_fail`` and ``west_axil``, 16.2 um deep from the west edge. Each
spans its own pins along the edge plus 4 um each way, and the split lies midway between the two pin groups.
``west_fail`` holds ``u_fmerge.u_out`` and ``u_rst.u_ready_sync``, which gates ``fail_valid``. ``west_axil`` holds
the AXI4-Lite slave's aclk registers, the aclk halves of both crossing FIFOs among them. They are found by their
clock root. Each region also takes the logic that serves only its registers and pins: every cell whose loads are
all members or the region's own ports, found backwards from the registers until no more join. The regions hold 525
and 938 such cells and are 25% and 40% full. The rest of the west end (the download head, start, reset, the FIFOs'
pclk halves) keeps a strip from 16.2 to 40.2 um. The regions are inclusive, as before, so clock and repair buffers
may stand in them. ``flow/top/cts.tcl`` hangs both regions on the west end's leaf.

The registers alone in the regions were not enough (placement, first try). The fail link's next-state logic then
stood 25 um east of its registers, half way to the gap registers that feed it. The ready input's stage then read
+71.9 ps at placement, against +138.4 ps with the logic in the region.

``flow/top/route.tcl``: hold repair takes ``-hold_missed_only``. It raises only the ends that miss 25 ps, and only
up to 25 ps. The hold buffers on the routed top fell from 3,676 to 2,624.

.. list-table:: top alone (``build/top/<stage>.rpt``) and flat (clock-flat), slow corner unless named
   :header-rows: 1

   * - figure
     - before (0ec0d74)
     - ``top-west-r1`` (99fc1af)
     - ``top-west-r2`` (beb91db)
   * - placement setup WNS
     - -33.7 (gap register)
     - +53.3
     - +53.3
   * - clock-tree setup WNS
     - +18.9
     - +4.3 (``fail_ready``)
     - +4.3
   * - routed setup WNS
     - +20.6 (``fail_data[110]``)
     - +12.5 (``fail_ready``)
     - +5.5 (``fail_ready``)
   * - routed hold WNS
     - +15.6
     - +22.0
     - +20.3
   * - router violations
     - 0
     - 0
     - 0
   * - cells (no taps), area
     - 18,835, 2442.7 um2
     - 18,496, 2466.5 um2
     - 17,981, 2435.4 um2
   * - flat setup WNS, func SS
     - +0.6 (``fail_data[110]``)
     - -1.6 (``fail_ready``), FAIL
     - +0.6 (``fail_ready``)
   * - flat, to ``fail_data``
     - +0.6
     - not measured
     - +90.1
   * - flat, to ``fail_valid``
     - +1.5
     - not measured
     - +99.1
   * - flat, from ``fail_ready``
     - +18.5
     - -1.6
     - +0.6
   * - flat hold, ``fail_ready``, shift FF
     - not measured
     - not measured
     - +28.9
   * - flat hold WNS, func FF / shift FF
     - +13.8 / +7.7 (``s_axi_rdata[8]``)
     - not measured
     - +13.8 / +13.8 (slice scan input)

The two figures "not measured" for ``top-west-r1`` were not taken, since that run's flat check already failed. Only
``clock-flat-func-ss`` was run on it.

The cause that is left: ``fail_ready``
--------------------------------------

The fail link's outputs now have about 90 ps to spare in the flat timing. The ready input is left at +0.6 ps, and
the region does not cure it. In shift mode the input's hold counts from the mean tclk arrival (minimum input delay
0). The west end's pclk registers see tclk 51 ps after that reference at FF. So the path must be about 66 ps long at
FF just to meet hold, and hold repair pads it 25 ps beyond that. Its functional setup counts from the mean pclk arrival, and at
SS the same path is about 2.3 to 3 times as long as at FF. A faster path (as the regions made it) only gets more
padding. That is why ``top-west-r1`` lost setup here while the outputs gained. The window is set by the clock
arrivals of the two modes and by the shift-mode input budget (``constraints/evora_apg.shift.sdc``). It is not set by
the placement, and no change was made there.

Compared with the layout before, the window is the same. In functional mode the reference gap register is at
507.7 ps against 509.0, and the capture at 431.1 ps against 431.3, both at SS. In shift mode the gap at FF is
51.3 ps against 52.8. The difference lies in how much hold the repair left: 21.5 ps here against 16.2 before
(top alone, shift FF). On this path, 1 ps of hold slack at FF costs about 3.2 ps of setup at SS.

A third run, ``top-west-r3``, gave hold repair after the clock tree ``-hold_missed_only`` as well (margin 15). The top
alone then read +13.3 ps setup and +19.4 ps hold, with 17,839 cells and 0 router violations. The flat timing,
however, read -1.1 ps from ``fail_ready`` at SS, a FAIL, while that input had 38.4 ps of hold in shift mode at FF.
The top alone and the flat timing differ by about 14 ps on this input, and between runs each moves by about 10 ps. The change was taken back, and ``make route-top`` then gave ``top-west-r2``'s figures again, to the
digit.

Sign-off's timing on ``top-west-r2`` was run with ``signoff run signoff/evora_apg.toml --only slack,electrical -j 2
--out build/signoff/place`` (7 min, top with the slice's views). Both groups passed:

.. list-table::
   :header-rows: 1

   * - figure
     - before (README, commit 0ec0d74)
     - ``top-west-r2``
   * - setup slack
     - +22.8 ps
     - +11.4 ps (``fail_ready`` to ``u_fmerge.u_out.main_data_q[34]``, func SS)
   * - output setup, func SS
     - within the setup figure
     - +150.1 ps (``fail_data[99]``)
   * - hold slack
     - +12.8 ps
     - +20.4 ps (``u_out`` scan input, FF)
   * - electrical
     - pass
     - pass, 13 of 13

Trial rounds of the ECO stage that buy setup margin on the routed ``top-west-r2``
(``ECO_SETUP_MARGIN=40`` and ``=70``, each in a folder of its own under ``build/top``) gave the following:

.. list-table::
   :header-rows: 1

   * - round
     - changes
     - top setup / hold
     - flat setup, func SS
     - flat hold, shift FF
   * - ``ECO_SETUP_MARGIN=40`` (``build/top/eco_margin``)
     - 174 cells added, 24 resized, 672 nets routed again, 0 router violations, 74 s
     - +18.7 / +20.5
     - +13.2 (``fail_ready``); ``fail_data`` +88.4
     - +13.8; ``fail_ready`` +37.4
   * - ``ECO_SETUP_MARGIN=70`` (``build/top/eco_margin60``)
     - 423 added, 458 resized, 2,910 nets routed again
     - +16.2 / +9.9
     - +11.4
     - +9.9 (``u_out`` scan input)

The flow runs neither round (the stage's margin stays 0).

The ECO stage
-------------

``flow/top/eco.tcl`` (``make eco-top``; ``final.def`` now follows ``8_eco``) reads the routed checkpoint and its
extraction into all four scenes. It reports worst setup and hold with the count of missing ends. When nothing
misses, it copies the routed files unchanged (``8_eco.eco.rpt``: "nothing misses: no change"). This was the case on
``top-west-r2``: the ``make eco-top`` run took 27 s, and ``8_eco.odb`` is byte for byte ``7_route.odb``.

Otherwise it runs the round from the closing notes:

1. Take out the fill.
2. Open an incremental global route.
3. Repair setup (no cell moves, no clock-tree changes), then hold.
4. Run detailed placement with every unchanged cell locked.
5. Destroy the wires of each net whose pins changed or moved.
6. Close the global route, then run detailed route, fill, extraction and timing again.

It lists every cell added, removed, resized or moved. It fails when an input is missing, when the router leaves a
violation, or when any end still misses.

The stage was demonstrated on the routed ``top-west-r2`` in ``build/top/eco_demo``, with
``ECO_EXTRA_SDC=tests/cases/eco/tight_gap.sdc``: 115 ps more setup uncertainty at the gap registers' clock pins. The
fail-link outputs count their budget from a gap register, so 8 output ends missed by up to 6.1 ps:

::

  before
    slow         setup  WNS     -6.1 ps, 8 ends missing
  after
    slow         setup  WNS      1.3 ps, 0 ends missing
    fast         hold   WNS     21.5 ps, 0 ends missing
    shift_fast   hold   WNS     20.3 ps, 0 ends missing
  15 cells resized
    _10599_ INVxp67_ASAP7_75t_R -> INVx1_ASAP7_75t_R
    output5531 BUFx2_ASAP7_75t_R -> BUFx3_ASAP7_75t_L
    hold7775 HB2xp67_ASAP7_75t_R -> HB1xp67_ASAP7_75t_R
    ...
  3 cells moved
  29 nets routed again; 484778 fill cells taken out and the gaps filled again

The router left 0 violations, and the round took 61 s. With ``tests/cases/eco/unreachable.sdc`` (5 ps from
``fail_ready`` to one register), the round ran and then failed: "eco: 2 ends still miss after the round", with no
``8_eco.odb``. ``tests/test_top_eco.py`` runs all four cases (missing input, unreachable bound, small miss,
untouched layout). ``python3 -m pytest -q tests/test_top_eco.py tests/test_top_checks.py`` on ``top-west-r2`` gave
9 passed in 3 min 47 s.

Open
----

- ``make clock-flat``, ``channels-top`` and ``ir-flat`` still read ``7_route.*``. While the stage changes nothing,
  these files equal ``8_eco.*``. After a real ECO the checks would judge the layout before it.
- The stage report of a round under ``ECO_EXTRA_SDC`` keeps the extra constraints that were set on pins, because
  reading the SDC again does not clear them.
- The doc/images pictures still show the layout before these runs.
