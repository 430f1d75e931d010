Stuck-at capture mode
=====================

The specification's limits time ``tclk`` (100 MHz) in two test modes: scan shift and stuck-at capture. Until
release 1.4 only the functional and shift modes had constraints. This record gives the runs that added the capture
mode (``test_mode`` = 1, ``scan_en`` = 0, both clock muxes on ``tclk``) at both levels, on the base and on metal
revision 1, and what they found.

Constraints
-----------

``constraints/evora_apg.capture.sdc`` and ``constraints/apg_slice.capture.sdc`` follow the shift mode's files with
``scan_en`` held at 0. The ports keep the shift mode's timing (the tester at 40% of ``tclk``; the slice's figures
from the top's measured paths, as in shift mode). The paths between the aclk and pclk registers, which the
functional mode bounds as crossings (``set_max_delay -ignore_clock_latency`` with no hold check), have no exception
in capture mode: both domains take the same capture pulse, so they are timed as single-cycle ``tclk`` paths with
setup and hold. ``refclk`` is held low, as in shift mode, and the PLL's LOCK keeps its bound at the lock
synchronizers. No multicycle or false path inside ``tclk`` was added.

First timing on the release 1.4 layouts
---------------------------------------

``signoff run signoff/apg_slice.toml --only timing,crossings,structure`` and the same for ``evora_apg``, with the
capture mode added to the configurations, on the layouts of the release 1.4 record build (clean checkout of 314e826):
SIGNOFF PARTIAL with every check run passing (slice 10 of 10, top 10 of 10; the slice's slack check has 54 items,
the top's 63, against 36 and 42 with two modes).

.. list-table:: Worst slack by mode and corner (ps; sign-off's extraction, slices at the top by their timing views)
   :header-rows: 1

   * - level
     - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``apg_slice``
     - func
     - 22.1
     - 93.4
     - 125.8
     - 26.9
     - 15.6
     - 5.3
   * - ``apg_slice``
     - shift
     - 1448.4
     - 1631.7
     - 1735.2
     - 26.9
     - 15.6
     - 5.3
   * - ``apg_slice``
     - capture
     - 1448.4
     - 1631.7
     - 1735.2
     - 26.9
     - 15.6
     - 5.3
   * - ``evora_apg``
     - func
     - 21.8
     - 132.4
     - 190.3
     - 46.2
     - 30.2
     - 18.7
   * - ``evora_apg``
     - shift
     - 766.3
     - 786.2
     - 797.5
     - 38.7
     - 21.8
     - 14.8
   * - ``evora_apg``
     - capture
     - 766.3
     - 786.2
     - 797.5
     - 38.7
     - 21.8
     - 14.8

Capture gives the shift mode's figures at every corner. The reason is in the kit's Liberty: the SDFH scan flop's
D and SI pins each carry setup and hold checks with no ``when`` condition beside the conditional ones, so the timer
checks the D pin's paths in shift mode and the SI pin's paths in capture mode, whatever the case analysis on SE. The
shift mode of the earlier releases therefore already timed the functional paths on ``tclk``; capture now times them
under its own constraints, with the clock gates on their functional enables (``scan_en`` = 0 at their test
enable), and sign-off judges it as a mode of its own.

The top's worst capture paths:

- setup, SS: +766.3 ps from the PLL's LOCK (bounded at 833.333 ps) to the aclk lock synchronizer's first stage;
  the register paths have several ns to spare at 10 ns.
- hold, FF: +14.8 ps at ``u_fmerge.u_out.main_data_q[34]`` (the fail link's output register, fed from
  ``fail_ready``).

The aclk and pclk domains on the capture pulse
----------------------------------------------

The design review (B5) estimated that ``tclk`` reaches the aclk registers through the west-end mux about 340 ps
before the pclk registers at FF. The top's tree stage has since balanced ``tclk`` between the two muxes (a line of
repeaters to the mux at the PLL, a second line back to the aclk mux, delay cells until the two domains' mean
arrivals at the west end lie within 10 ps at SS). On the release 1.4 top, one STA session with the capture
constraints and sign-off's FF parasitics, over the register pairs that sign-off's crossings check lists between
aclk and pclk in functional mode (its ``crossings.tsv``), gave:

- aclk to pclk: 63 ends, least hold +28.2 ps (``u_axil.u_req_fifo.mem_q[1][31]`` to ``u_dist.in_wdata_q[31]``),
  least setup +9691.9 ps at FF;
- pclk to aclk: 51 ends, least hold +51.7 ps (``u_axil.u_rsp_fifo.mem_q[0][30]`` to ``u_axil.rdata_q[30]``);
- for one of them, the request FIFO's write pointer into its pclk synchronizer: launch clock 416.1 ps, capture clock
  464.2 ps, hold +28.5 ps.

So the crossings are met as ordinary ``tclk`` paths, with the margin of the rest of the design, and no repair was
needed. Signoff's crossings check, searched in capture mode, finds only the PLL's LOCK as a crossing there (three
entries: LOCK into the aclk and pclk lock synchronizers), which its listed schemes cover.

The fail stream into the merge on ``tclk``
-------------------------------------------

Release 1.4 listed as a weakness that no mode times ``fail_data`` into the merge registers on ``tclk``. Sign-off at
the top, which sees each slice through its timing view, times them in both test modes: in the same STA session the
north copies' 512 ``fail_data`` pins and the south copies' 512 each reach 1024 register ends in capture mode, with
hold +67.8 ps at FF (``u_fmerge.gen_col[2].gen_skid.u_skid.main_data_q[33]``) and setup +9659.5 ps at SS. Flat,
with the slices' netlists, test mode's idle clamp holds every slice's ``fail_valid`` low, which holds the merge's
south arms constant: ``make budgets`` in capture mode (the flat check at SS and FF) times the north
copies' ``fail_data`` outputs into the top (least output margin 3830.2 ps against 4000 at FF, copy 0) and reports
1024 output checks (pin and side, the south copies' 512 pins) as cut by the case analysis, as in shift mode. The
weakness stands in that narrower form: a capture pulse cannot observe the south copies' fail stream.

The flow
--------

The top's flow now loads the capture constraints beside the shift mode's, in scenes of their own at both corners
(``flow/top/session.tcl``, ``read_test_constraints``), so the tree stage's and the route stage's hold repair, the
top's ECO stage and the metal revision's ECO stage see the capture mode, and each stage's report gives its WNS.
``make route-top`` and ``make eco`` from the release 1.4 databases then gave the same 6_cts, 7_route and final DEF
of the top (sha256 38c0cfaa497b...) and the same ECO layouts at both levels (top df4e713691a1..., slice
1355706f47e5...): capture asked for no repair. The route stage's report: capture setup +765.8 ps (slow scene), hold
+14.4 ps (fast scene), as shift. The slice's flow times the functional mode alone, whose paths inside the slice
are those of capture at a twelfth of the period, and whose port hold budgets are at least as tight.

Release runs
------------

``signoff run --release`` on a clean checkout of e8f879e, with the capture mode in every configuration: SIGNOFF PASS
at ``apg_slice`` (29 checks), ``apg_slice_eco`` (30), ``evora_apg`` (31) and ``evora_apg_eco`` (32), each timing the
three modes at SS, TT and FF (``runs/releases.rst``, Release 1.5; ``runs/signoff-excerpts.rst``). The flat timing
of both levels in capture mode (``make clock-flat`` and ``make clock-flat-eco`` on the same checkout): setup
+765.8 ps at SS, hold +8.4 ps at FF, on the base and on the ECO, as in shift mode (``runs/flat-timing.rst``).
