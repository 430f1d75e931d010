Design review record
====================

The plan was reviewed twice by reading, before design work, against the requirements, and its changes after the
first full pass were reviewed once more. Each finding below is a case that failed on the plan as it then stood. The
table gives the fix now in the specification and the test or run that shows it. Severity is high where the case
breaks function or a target, medium where it breaks a corner or a mode.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Address cycles came from fixed stored bytes, so program-and-verify over many pages always hit one page.
     - high
     - Each stored vector has a DQ source per beat: own byte, a byte of the physical address, or generated data.
     - Slice bench run ``program_verify``: 4 pages in 2 blocks, address cycles from the address generator, checked
       cycle by cycle against the model.
   * - O2
     - Register reads to near and far slices came back out of order or collided on the return chain; a broadcast write
       got eight responses.
     - high
     - Read return padded to one latency for every slice; one combined response per broadcast.
     - Top bench: back-to-back reads to the farthest and nearest slices with several in flight; broadcast write gets
       one response.
   * - O3
     - One dead DUT made every fail branch taken and filled the fail buffer with its own records.
     - high
     - 4-bit DUT enable gating branch, sticky flag and records; counters count regardless.
     - Slice bench run ``dut_disable``.
   * - O4, L4
     - A single-port fail buffer with write priority starved its drain and dropped about half of the records of one
       failing slice on an idle link; the drop counter wrapped; the merge weight was unfair at four slices.
     - high
     - Cut-through to the output buffer, saturating drop counter, merge weight N_SLICES/2. The buffer policy was
       refined again by case 4 of the second review.
     - Slice bench run ``flog``; top bench merge under back-pressure.
   * - O5, L3, B2
     - PLL CFG and EN were an untimed crossing from aclk; an EN edge could land in the PLL's setup and hold window.
     - high
     - ``apg_pllif`` holds the only refclk registers; EN through a refclk synchronizer, CFG captured while EN is low;
       pin paths timed against 120/40 ps.
     - Flat timing at the PLL pins; the PLL model checks its window on every change.
   * - L1
     - At power-on the PHY control pins and ``fail_valid`` were unknown until the PLL locked.
     - high
     - ``ctl_phy_idle`` clamps the PHY outputs and ``fail_valid`` asynchronously while reset is asserted or pclk is
       not ready.
     - Top bench reset run, also in the four-state simulator.
   * - L2
     - A timed-out write executed later and its response was paired with the next read; a pclk reset cleared only one
       FIFO half.
     - high
     - pclk-ready admission, sequence tags, both FIFO halves reset together.
     - Top bench: accesses with the PLL off; lock lost with requests in flight, then relock.
   * - L5
     - In test mode the pclk reset followed LOCK, shift toggled EN and CFG, and functional mode resumed on a PLL with a
       shifted-in setting.
     - medium
     - Test mode takes each reset from ``rst_n`` and forces EN to 0; ``rst_n`` asserted across test-mode changes.
     - Top bench test-mode run; scan flush simulation.
   * - L6
     - Nothing said how the PHY rows and the fail-memory block are clocked.
     - medium
     - ``pclk_out`` forwards pclk; the budgets stay against the mean register arrival. Case 2 of the second review
       and A2 below replace this for the PHY rows and measure ``pclk_out``.
     - SDC: ``pclk_out`` as a generated clock.
   * - B1
     - The IR limit could be met at each level while the cells saw their sum.
     - high
     - 2% as a sum across the levels (1.4% top, 0.6% slice), checked by the project's own script.
     - IR sum script, seen to fail on a bad input.
   * - B3
     - The cell limit at twice the estimate let the count pass at three times the estimate.
     - low
     - Not adopted: the ceiling is twice each level's estimate on purpose. The as-placed counts are reported.
     - README cell counts from a named run.
   * - B4
     - The 62% slice utilization was in no locked limit.
     - medium
     - Measured by the project's own script by the plan's definition.
     - Utilization script on the routed slice.
   * - B5
     - A spine chain through the CDC FIFOs would need hold delay at every hop in shift mode.
     - medium
     - No chain crosses a clock domain or a partition edge; spine chains are 3 pclk and 1 aclk.
     - Chain domain check and scan flush simulation.
   * - B6
     - 0.8334 ns was 0.07 ps easier than 833.333 ps.
     - low
     - Limits at 0.833333 ns.
     - Sign-off sdc item.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The plan laid the 256x128 SRAMs flat (turned by 90 degrees). A FinFET SRAM can only be mirrored or turned by
       180 degrees, and a routed trial on its abstract would not show it.
     - high
     - Only R0, MX, MY and R180 are used. Slices are at least 90 um high (the SRAM is 84 um), about 178 x 90 um, in a
       die of about 1,035 x 230 um; the width left over at the die ends goes to the spine's west-end logic.
     - Floorplan script checks each macro's orientation; outline figures from the placed slice.
   * - 2
     - A PHY clocked from the west-end ``pclk_out`` through about 1.4 ns of network can't keep the block's clock
       arrival at both corners, so the PHY budgets against the mean arrival hold at one corner only.
     - high
     - Each slice forwards its own clock on ``phy_clk`` at the middle of its outer edge, from one clock buffer that the
       layout hangs on the slice's clock root (its pclk pin's net, ahead of its tree); the top passes it through
       a port buffer to ``phy_<n|s><p>_clk`` right in front of the slice. ``pclk_out`` stays for the
       fail-memory block. The budgets stay at 290 ps from the top's mean; the integration notes give each PHY row the
       insertion it must add behind its port, with its window, at SS and FF.
     - Flat clock check (``make clock-flat``, ``build/checks/clock_flat_func_ss.log`` and ``clock_flat_func_ff.log``,
       layouts of commit 75f9189): each forwarded clock reaches its port 73.2 to 73.4 ps (SS) and 48.6 to 48.7 ps
       (FF) before its own slice's mean; each PHY row adds 47.6 to 73.8 ps (SS) and 29.6 to 53.0 ps (FF), inside its
       window at both corners (judged; seen to fail on a PHY row whose outputs miss, and on a least insertion of
       1,000 ps, in ``tests/test_top_checks.py``). Top bench runs ``pll`` and ``test_mode``: every ``phy_*_clk`` runs
       with pclk, and with ``tclk`` in test mode, and stops when pclk stops (22 of 22 bench runs pass in CI at commit
       b50a6bd, and sign-off's bench check passes at both levels in the whole run of 75f9189).
   * - 3
     - With EN cleared, CLKOUT stopped while pclk-ready stayed set, the PHY pins froze mid-vector and a refused start
       executed after relock.
     - high
     - LOCK low asserts the pclk reset asynchronously, clears pclk ready, asserts ``ctl_phy_idle`` and empties both
       halves of each crossing; the PLL model drops LOCK when EN falls.
     - Top bench lock-loss run.
   * - 4
     - After one stall, records that arrived in a read cycle of the single-port buffer were lost while it was not
       full.
     - high
     - A new record goes to the output buffer if it has room, else to the buffer; the buffer is read only in cycles
       without a new record. Record order is free.
     - Slice bench run ``flog``.
   * - 5
     - Microcode read-back from a running slice collided with instruction fetch.
     - high
     - Memory reads are refused while the slice is busy, like writes.
     - Slice bench run ``regs``.
   * - 6
     - A short EN-low pulse could fall between two refclk edges, so the PLL kept its old setting while the register
       showed the new one.
     - high
     - The refclk-synchronized EN returns to aclk; PLL_CFG and PLL_CTL writes are refused until it matches the last
       EN written, and PLL_CFG writes while EN is 1.
     - Top bench PLL programming run.

Review of the changes after the first full pass
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Two references for the PHY budgets: the top's sign-off counts from the top's mean arrival, the slice's from its
       own. A copy whose mean lies 40 ps after the top's at FF meets hold alone and misses it at the top, and one
       netlist serves all eight copies.
     - high
     - The top's mean is the one reference in the integration notes. The slice's PHY inputs keep a hold margin of
       40 ps against it, the alignment term of the partition budgets, and the flat check holds every copy's mean
       within 40 ps of it.
     - Flat clock check at SS and FF (``make clock-flat``, layouts of commit 75f9189): every copy's mean against the
       top's nominal mean over all register pins, judged against 40 ps (seen to fail on a bad limit in
       ``tests/test_top_checks.py``): within 14.1 ps at SS and 12.7 ps at FF. Each forwarded clock against the top's
       mean as the constraints read it (486.0 ps at SS, 302.7 ps at FF): 47.6 to 73.8 ps before it at SS and
       29.6 to 53.0 ps at FF, the insertion each PHY row adds; the PHY inputs keep 50.7 to 62.7 ps of hold slack at FF
       in the flat timing. Flat hold at FF over both levels: +14.3 ps in functional mode and +13.0 ps in shift mode. The top's whole sign-off run of the same commit times
       the PHY ports at every corner: slack 42 of 42 items, worst setup +32.6 ps (functional, SS) and worst hold +10.6 ps (shift, FF, at the fail link), +17.6 ps in functional mode at FF.
   * - A2
     - ``pclk_out`` was not measured, so the fail link's hold (415 ps, min 0) was open at one corner.
     - medium
     - ``pclk_out`` is a generated clock on its port, measured against the top's mean at SS and FF; the integration
       notes give the fail-memory block its window.
     - Flat clock check (``make clock-flat``, layouts of commit 75f9189): ``pclk_out`` arrives 157.9 ps (SS) and
       98.2 ps (FF) before the top's mean as the constraints read it, the insertion left to the fail-memory block,
       whose window, read from the fail link's slack as for a PHY row, is 89.6 to 174.7 ps at SS and 62.1 to
       146.3 ps at FF (judged; seen to fail on a fail link that wants 700 ps in ``tests/test_top_checks.py``).
       Sign-off sdc at the top passes with the generated clocks in the whole run of the same commit.
   * - A3
     - The IR split was 2% at each level: a top figure of 1.8% passes, the slice adds 0.57%, and the cells see
       2.37%.
     - high
     - The locked limits share out the 2%: 0.6% in the slice (its M6 pins to its cells), 1.4% at the top (bumps to
       the slices' pins, VDDPLL too). The top's grid was sized again from the Power section's calculation: M7 and M8
       every 5.4 um a net over the slice array, the slices' M6 supply pins cut into segments under the top's M7
       straps, and the PLL's own VDDPLL and VSS bumps over it. The flat analysis with the slices' own cells stays
       the figure the cells see, at most 2%.
     - Sign-off ir at both levels in the whole runs of commit 75f9189: slice VDD 0.551% and VSS 0.549% (at most 0.6%), top VDD 0.911%, VSS 0.698% and VDDPLL 0.517% (at most 1.4%).
       ``make ir-flat`` on the same runs: VDD 1.736%, VSS 1.629% and VDDPLL 0.520% (at most 2%). Before any figure was quoted, the flat check was shown to follow
       a change of the top grid: on the layouts of dc09bc9, with half the top's VDD M8 straps taken out, it rose from 1.737% to 2.181%
       (``tests/test_ir_flat.py``, ``runs/top-ir.rst``); the earlier trial that gave equal voltages had been built
       from the unchanged grid script, which the check now refuses.
   * - A4
     - The frozen height of 889 rows is odd, so with slices of 336 rows at the die edges one slice row would meet
       the top's rows on the opposite rail along each slice's inner edge.
     - medium
     - No change to the outline: the slices sit 16 rows from the die edge, and the top's rows are cut under each
       slice with a 2 um halo. The top's buffers beside the slice pins (commit efa37ab) stand on the top's own rows
       outside that halo, on sites fixed by rule before the spine is placed; no cell of the top stands on a
       slice row.
     - Top sign-off lvs (shorts) in the whole run of commit 75f9189: 7 of 7 items pass, 0 shorts and 0 of 21,810 nets open; drc 3 of 3 items, 0 markers of 258 rules.
   * - A5
     - Scan shift drove the NAND packages: with ``test_mode`` = 1 the clamp followed a synchronizer released by
       ``rst_n``, so the PHY output registers showed shift data on CE#, WE#, CLE, ALE and DQ with its output enable.
     - high
     - ``test_mode`` is a condition of ``ctl_phy_idle``, ORed after each column's idle synchronizer, where no scan
       register lies; the PHY clocks run on.
     - Top bench run ``test_mode``: every PHY pin of every slice at the idle vector at every change and every
       ``tclk`` edge through 1,000 shift cycles (longer than the longest chain, 881), with the slices running a
       program behind the clamp; the release assertion still fails on both bad patches
       (``tests/test_release_assertion.py``). Scan shift of the final top netlist with the eight slice netlists
       (``make scan-sim-top``, in CI and in ``make signoff``): 36 chains, 19,090 bits with 0 errors, and 0 of 64 PHY control and output-enable ports left their idle level over 2,361 samples each; on the netlist of the RTL before the
       clamp it failed with 64 of 64 ports leaving their idle level (``runs/phy-clock.rst``).

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The flat IR figure was solved at the typical corner's 0.7 V only, and the 2.1% quoted for 0.63 V was an
       extrapolation at constant power, with no run behind it.
     - high
     - ``make ir-flat-ss`` solves the same flat grid at the slow corner: the standard cells' power from the slow
       Liberty (0.63 V, 100 C) with the workload's activity and the slow parasitics of each level's sign-off run
       (``scripts/power_corner.tcl``), the memories and the PLL at the specification's estimates, judged at
       0.63 V. It is one of the own checks. The miss it finds is listed in ``signoff/pending`` (``ir_flat_ss``);
       two grid changes were tried and did not serve (M8 at 2.0 um breaks its spacing rule at the 5.4 um pitch,
       M7 at 0.8 um left router violations), so it stays open.
     - ``make ir-flat-ss`` on the layouts of c3cf3c2 (run of ``make signoff`` from a clean checkout, check run at
       fb054c6): VDD 2.139% and VSS 2.009% (FAIL, limit 2%), VDDPLL 0.642%; the same layouts at 0.7 V read VDD
       1.735% and VSS 1.629% (``make ir-flat``). ``tests/test_ir_flat.py`` sees both new inputs fail when missing.
   * - R2
     - The top's figures moved by up to 40 ps from one top layout to the next, because the place stage put each
       buffer beside a slice pin on whatever site the spine's cells had left free.
     - medium
     - The buffers are placed before global placement, at sites fixed by rule (slices by index, pins by name, the
       free site nearest each pin that no fixed cell, blockage or earlier buffer covers), and wired after the
       top's electrical repair.
     - A top laid out with another grid script (M7, M8 and M9 widened, a trial of R1) moved 12,439 of the 13,552
       spine cells that both layouts share and none of the 2,352 pin buffers. ``make budgets`` passes on all eight
       copies in both modes at SS and FF on the layouts of c3cf3c2 (least margin 0.8 ps, an input's slew).
   * - R3
     - The README opened with a picture of 5,000 x 1,195 pixels (1.35 MB).
     - low
     - ``make picture-top`` also writes a picture 1,000 pixels wide, which the README shows; the full-size
       pictures stay in ``doc/images`` for the documents.
     - ``doc/images/evora_apg_small.png``.
   * - R4
     - The README said that ``make signoff`` ends with an error while the utilization misses, but a listed miss
       prints 'open' and passes, so the clean-checkout run of c6a28ce ended with exit 0.
     - low
     - The README states what the exit status means: 0 when no step failed, with sign-off's verdicts PASS or
       OPEN and every own check passing or reporting a miss listed in ``signoff/pending`` as open. A listed
       miss whose check fails outright (``make ir-flat-ss``) still makes it fail.
     - The clean-checkout ``make signoff`` of c3cf3c2 ended with exit 2 because ``ir-flat-ss`` failed (in that run
       on the PLL's entry, which the script then still replaced; fixed at f50f61e). On the same build at fb054c6
       it fails on the drop itself, as listed.


Review of release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The flat IR checks loaded each memory with sign-off's figure, the view's own placeholder plus the
       specification's estimate (8.1 mW for a 32x46 register file, the worst point's cell), where the
       specification gives 1.5 mW for the analysis; the record of the slow corner and the pending row said that
       the memories stood at the estimates (so did R1 of the review of release 1.1 above).
     - high
     - ``make ir-flat`` and ``make ir-flat-ss`` put exactly the limits' estimate on each memory and the PLL, each
       current taken at the voltage solved; a memory without an estimate fails by name. The record of the slow
       corner carries a correction.
     - ``tests/test_ir_flat.py`` (``tests/cases/ir_flat/limits_no_regfile.toml`` fails both register files by
       name). On the layouts of c3cf3c2 at 0.63 V: VDD 0.921%, VSS 1.060% (``runs/top-ir.rst``); the row
       ``ir_flat_ss`` left ``signoff/pending``.
   * - R2
     - The load behind each IR figure was not on record.
     - medium
     - The specification's Power section has a table of each memory type and the PLL (view's figure, estimate,
       sum in sign-off, the specification's load), written by ``scripts/macro_load_table.py``, which checks that
       sign-off's load is the view's figure plus the estimate; the flat checks report sign-off's load as a bound.
     - ``tests/test_macro_load_table.py``; ``make load-table-check`` in ``make signoff`` (the record run of
       71bb974 agrees). Bound at 0.63 V: 2.139% and 2.009%, not judged.
   * - R3
     - VDDPLL at 0.63 V was scaled from the top's sign-off figure at 0.7 V, not solved.
     - medium
     - The flat checks solve VDDPLL at each voltage with the PLL's 6 mW.
     - 1.141% at 0.63 V and 0.925% at 0.7 V. The check's solver reads higher than sign-off's on VDDPLL (0.925%
       against 0.52% at 0.7 V on the same layout; ``runs/top-ir.rst``).
   * - R4
     - The flat drop was one figure; the levels' shares (0.6% slice, 1.4% top) were not seen at the worst point.
     - medium
     - A solve with the top's metal above the slices' pins ideal splits the worst point in the slices into the
       top's part and the slice's.
     - At 0.63 V on VDD: 0.234% (bumps to the slice's pins) and 0.641% (pins to the cell). The slice's part is
       above its 0.6% share on this basis; listed as a weakness in the README.
   * - R5
     - The README was about 20,000 characters.
     - low
     - The README keeps the design, the picture, the targets table with its run, the state, the weaknesses, the
       commands and the layout of the repository; the release history moved to ``runs/releases.rst``.
     - README of release 1.3, about 10,000 characters.


Review of release 1.4
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The design is full scan, but only the functional and shift modes had constraints: nothing timed the
       functional paths on the capture pulse (``tclk`` with ``scan_en`` low), among them the paths between the
       aclk and pclk registers, which the functional mode bounds as crossings without a hold check.
     - high
     - A stuck-at capture mode at both levels (``constraints/*.capture.sdc``), in the sign-off configurations of
       the base and of metal revision 1, in the top's flow beside shift mode (hold repair and stage reports), in
       the flat timing and in the partition budgets. The aclk/pclk paths are timed single-cycle on ``tclk`` with
       no exception.
     - Sign-off's timing in capture mode at SS, TT and FF at both levels; ``make clock-flat`` and ``make budgets``
       in capture mode; ``runs/capture.rst``. The layouts needed no repair: capture gives shift's figures, and
       the least hold between the two domains is +28.2 ps at FF (aclk to pclk, 63 ends) and +51.7 ps (pclk to aclk, 51 ends).
   * - R2
     - The README had grown to 11,733 characters.
     - low
     - Each targets row keeps its figure and run; the full rows went to ``runs/targets.rst`` and the state and
       weaknesses in full to ``runs/releases.rst``.
     - README under 10,000 characters.


Metal revision 1
----------------

The change of metal revision 1 (the specification's section of that name) was worked through cycle by cycle against
the compare pipeline before its patches were written. Each case below is a cycle in which the new count rule meets
another event; the failing case is what an implementation without the stated rule would do there. The runs are
those of the revision's benches (the base's with ``eco/tb.patch``, in ``build/eco/src``), the model tests are those
of the patched ``model/tests/test_compare.py``, and edge *C* of ``dut_count`` is *S* + 28.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A fail in the compare of the cycle in which ``dut_drop`` clears the enable. Counting with the enable after
       the edge, or from the registered fail and the next cycle's enable, loses that compare, so the count is one
       below the records of that DUT.
     - medium
     - A fail counts by the enable of its compare cycle, before that cycle's update, the enable that gates its
       record and the FAIL condition; a register ``dut_count_q`` = ``dut_fail`` AND ``dut_en`` beside the reduce
       register holds it for the counter.
     - ``slice/dut_count``: DUT 2 fails in cycles *C* and *C* + 1 around its clearing edge *C* and keeps 16.
       ``slice/regs``: ``FAIL_COUNT2`` = 3 after the run of ``DUT_EN`` against ``dut_drop``. Model test
       ``test_fail_in_the_cycle_of_the_drop_edge_counts``. The counter on the registered fail and the next cycle's
       enable was tried in the copy: ``dut_count`` and ``regs`` fail.
   * - M2
     - A host write to ``DUT_EN`` that takes effect at the edge that ends a failing compare: without a rule the count
       and the record of that compare could follow different values of the enable.
     - medium
     - As M1: the compare of cycle *w* counts by the old value, that of *w* + 1 by the new. A write and a drop at
       one edge: the write, then the drop on top, as in the base.
     - ``slice/dut_count``: DUT 1 fails in cycles *C* + 12 and *C* + 13 and is disabled at edge *C* + 12 (count
       9). Model tests ``test_host_dut_en_write_and_fail_in_one_cycle`` and
       ``test_host_write_and_drop_in_one_cycle``.
   * - M3
     - A write to ``FAIL_COUNT``\ *n* and a fail in one cycle: the count steps one edge after its compare, so the
       clear meets the step of the compare before it, not its own.
     - low
     - Unchanged from the base: the clear wins over the step at its edge, and the compare of the clear's own cycle
       counts after it.
     - ``slice/dut_count``: DUT 3 fails in cycles *C* + 35 and *C* + 36, its count is cleared at edge *C* + 36 and
       reads 22, the compares from *C* + 36 on. Model test ``test_count_clear_and_fail_in_one_cycle``.
   * - M4
     - Saturation while disabled: a count at 2\ :sup:`32` - 1 must neither wrap nor move while its DUT is out.
     - low
     - The saturating step is the base's, now behind the enable, so a disabled DUT's count does not move and a
       saturated one stays.
     - Model test ``test_saturation_while_disabled``. No run of the benches reaches 2\ :sup:`32` compares (3.6 s
       of pclk), so ``tests/eco_cmp_count_tb.sv`` presets counts in the patched comparator alone: a saturated count
       stays while disabled, one below saturation does not step while disabled and saturates once enabled again
       (``tests/test_eco_src.py``, which also sees it fail on the base's comparator).
   * - M5
     - A DUT enabled again in mid-run, by the host after a drop or after a host write, while it fails in every
       compare.
     - medium
     - It counts from the compare of the cycle after the write's edge, on top of the count it kept. Its
       ``DUT_FAILED`` bit stays set, so a later ``dut_drop`` takes it out again.
     - ``slice/dut_count``: DUT 0 starts disabled, fails in every compare and is enabled at edge *C* + 24 (count
       33). Model tests ``test_dut_enabled_again_mid_run`` and ``test_dropped_dut_enabled_again_by_the_host``.
   * - M6
     - Host software that checks the spine's ``ID`` against the base's 0xA9C51008 reads 0xA9C51108 and fails.
     - low
     - Bits 11:8 are the metal revision; the interface document says so and the host compares the rest.
     - Every run of the top bench reads ``ID`` after the PLL starts and compares it with 0xA9C51100 + 8 written
       out (the base's bench took the design's own constant, so a wrong constant passed it).
