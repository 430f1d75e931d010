Release record
==============

A release of Evora-APG is the commit whose message begins "Release" and its number. Its sign-off verdicts come
from ``signoff run --release`` on a clean checkout of a record commit, whose figures come from a whole
``make signoff SIGNOFF_FLAGS=--record`` of a clean checkout. The README's targets table carries the main figures of
the latest release and ``runs/targets.rst`` all of them; this record keeps the runs behind them, the sign-off
detail, the state and weaknesses at each release, and the figures of earlier releases.

The top laid out anew (after release 1.5)
-----------------------------------------

The top's base is laid out again from its RTL, and metal revision 1 is made again on it by the same ECO script;
the slice's layouts, base and ECO, are release 1.5's (``final.def`` 41bb5328d763 and 1355706f47e5). This is not a
release: no ``signoff run --release`` was run on it.

Changes
~~~~~~~

- ``apg_pllif``: the enable's aclk synchronizer takes the enable that the PLL sees, forced low in test mode, not the
  refclk synchronizer's output, which refclk, held low in test mode, leaves at its last value. ``PLL_STATUS`` reads
  4 in test mode however ``refclk`` stood at the reset, ``PLL_CTL`` and ``PLL_CFG`` writes are taken, and a capture
  pulse loads 0 into the synchronizer's first stage. The revision's bench patch has a top run, ``test_entry``, that
  fails on the old RTL and passes on the new (``runs/test-entry.rst``).
- The flat clock check judges skew with the 5% OCV derate and the common path's pessimism removed; the pclk tree
  was mended to meet it (quarter trunk delays ahead of both branches, clock gates' steps up the tree, and the
  top's ECO stage balancing the routed tree on its extracted wires; ``runs/top-clock-ocv.rst``). The ECO stage
  aims hold at 10 ps.
- The slice configurations' waiver of ``ctl_phy_idle`` gives what the clamp reaches and why that is safe; the
  specification and the interface close the behaviour that they left open, and state fail record order as free.

Runs
~~~~

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean checkout of d29a4d7, ``build/`` a link to a folder
under ``/var/cache``: 192 minutes (a CI run shared the machine for 52 of them), exit 0. Sign-off verdicts (``runs/signoff-excerpts.rst``):

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - main figures
   * - ``apg_slice``
     - SIGNOFF PASS, 28 checks
     - setup +22.1 ps, hold +5.3 ps, IR VDD 0.56% (as in release 1.5)
   * - ``evora_apg``
     - SIGNOFF PASS, 30 checks
     - setup +13.4 ps, hold +3.4 ps; IR VDD 0.95%, VSS 0.78%, VDDPLL 0.52%; mutants 26 of 30 and 19 of 20
   * - ``apg_slice_eco``
     - SIGNOFF PASS, 29 checks
     - setup +20.5 ps, hold +5.5 ps (as in release 1.5)
   * - ``evora_apg_eco``
     - SIGNOFF PASS, 31 checks (frozen: the base's cells, clock tree, pins and outline kept)
     - setup +13.4 ps, hold +3.4 ps; IR as the base; mutants 26 of 30 and 19 of 20

Own checks of the base and the ECO all pass (``make own-checks``, ``make own-checks-eco``): flat timing, skew
94.3 ps (SS) and 75.2 ps (FF) judged with OCV, insertion 483.1 ps (SS); budgets, least margin 0.7 ps; flat IR
(0.63 V) VDD 1.235%, VSS 1.060%, VDDPLL 1.141%; scan shift at both levels; channels 10.368 um; SLVT 2.4% (top).
CI (``.ci/run``) on a clean checkout of 885a36e passed in 52 minutes, run beside the record run (177 tests passed, 9
skipped, 1 expected failure).

State and weaknesses
~~~~~~~~~~~~~~~~~~~~

Release 1.5's weaknesses stay, except that the top's hold is no longer 15 ps. New or changed:

- Top hold at FF in the test modes is thin: +3.4 ps at sign-off, on ``fail_ready`` to the fail link's output
  registers. Those registers need a late clock for ``fail_ready``'s functional setup at SS (flat +1.6 ps), and the
  ECO stage's least delay step on their leaf is about 16 ps.
- To leave test mode, the tester must give ``refclk`` an edge while ``rst_n`` is low and ``test_mode`` still 1;
  otherwise the PLL sees its enable from before test mode from the fall of ``test_mode`` to the first ``refclk``
  edge. An asynchronous clear on the refclk registers would remove the rule; it was not made.
- The ECO stage's slew round, asked to keep 30% of the limit in hand, leaves six scan-enable pins 0.5 ps over
  that target once extracted; ``tests/test_top_eco.py`` lists it as an expected failure. The flow's own 10% target
  is met.
- The skew balance rests on the slice view's clock tree paths for the slices' flops; the flat check judges the
  result.

Release 1.5
-----------

Stuck-at capture as a third mode, timed and signed off at both levels, on the base and on metal revision 1. RTL,
benches and layouts unchanged: every layout stage of both levels and the ECO rebuilt to the same DEFs as release 1.4
(top 38c0cfaa497b..., slice 41bb5328d763..., ECO top df4e713691a1..., ECO slice 1355706f47e5...).

Changes
~~~~~~~

- The locked limits time ``tclk`` in shift and capture. ``constraints/{apg_slice,evora_apg}.capture.sdc``
  (``test_mode`` 1, ``scan_en`` 0, both clock muxes on ``tclk``, ports at 40% of ``tclk``, the paths between aclk
  and pclk timed single-cycle with no exception) and a capture ``[[mode]]`` in all four sign-off configurations.
- The top's flow loads the capture mode beside shift (scenes at both corners for the hold repairs, the ECO stages
  and the stage reports); the hand-off collects each mode's SDC.
- Own checks in capture mode: flat timing (``make clock-flat``), partition budgets (table rows with the test
  controls' constants, ``make budgets``), and their ECO twins.
- CI (``runs/ci-time.rst``): the benches run once, as sign-off's bench items; function items 12 simulations at a
  time; tests on 3 pytest workers. Alone on a clean checkout: 44.1 minutes before, 30.0 after.
- README under 10,000 characters; ``runs/targets.rst`` keeps the full targets rows.

What the capture mode found (``runs/capture.rst``): nothing to mend. Capture gives the shift mode's figures at
every corner, since the kit's SDFH checks on D and SI carry no condition on SE. The paths between the aclk and pclk
domains meet hold on the capture pulse (least +28.2 ps at FF), because the top's tree stage already balances
``tclk`` between the two muxes.

Runs
~~~~

This release has no whole ``make signoff`` of its own. Its layouts are release 1.4's (identical DEFs), so the
figures that the capture mode does not touch stand as release 1.4's record run gave them. What it adds:

- Record: ``signoff run --only timing --record`` at each of the four configurations, on the layouts that ``make
  route-top eco`` rebuilt at 164b994; committed as e8f879e: the timing figures with the capture mode in
  ``runs/signoff.csv`` (timed endpoints slice 18,412, ECO 18,424, top 22,615; exceptions 10 and 29); slacks
  unchanged.
- Own checks on a clean checkout of e8f879e (build linked under ``/var/cache``, the same layouts): every own check
  of ``make own-checks`` and ``make own-checks-eco`` passes except the three that read sign-off's IR runs, which
  ran after the release runs below. Flat timing (``runs/flat-timing.rst``): capture setup +765.8 ps (SS), hold
  +8.4 ps (FF), on the base and on the ECO; budgets in capture mode at SS and FF, least margin 0.6 ps (slew of
  ``cfg_wdata[19]``, FF), as in the other modes (``doc/budgets.rst``).
- The own checks that read sign-off's IR runs, on the release runs below: ``make ir-flat ir-flat-ss`` with
  ``IR_FLAT_TOP_IR=build/signoff/evora_apg_release/ir IR_FLAT_SLICE_IR=build/signoff/apg_slice_release/ir`` passes
  (0.7 V: VDD 0.874%, VSS 0.973%, VDDPLL 0.925%; 0.63 V: VDD 0.874%, VSS 1.060%, VDDPLL 1.141%, as in release 1.4);
  ``make load-table-check`` reads ``build/signoff/apg_slice`` and ``evora_apg``, which this build has not, so it
  failed for want of them; ``scripts/macro_load_table.py --check`` run by hand on the two release folders agrees
  with the specification's table. The ECO's three, ``make ir-flat-eco ir-flat-ss-eco
  load-table-check-eco`` with ``ECO_IR_TOP_IR`` and ``ECO_IR_SLICE_IR`` on the ECO's release folders, pass with the
  same figures.

Release verdicts
~~~~~~~~~~~~~~~~

``signoff run --release`` on a clean checkout of e8f879e, ``build/`` a link to a folder under ``/var/cache`` holding
the rebuilt layouts, one configuration at a time (``runs/signoff-excerpts.rst``):

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - time, peak memory
   * - ``apg_slice``
     - ``build/signoff/apg_slice_release``, ``-j 8``
     - SIGNOFF PASS, 29 checks (record 18 of 18)
     - 5 minutes, 3.4 GB
   * - ``apg_slice_eco``
     - ``build/signoff/apg_slice_eco_release``, ``-j 8``
     - SIGNOFF PASS, 30 checks (frozen, record)
     - 5 minutes, 3.7 GB
   * - ``evora_apg``
     - ``build/signoff/evora_apg_release``, ``-j 12``
     - SIGNOFF PASS, 31 checks (mutants: 4 of 30 and 1 of 20 survive, see ``runs/ci-time.rst``)
     - 36 minutes, 18.1 GB
   * - ``evora_apg_eco``
     - ``build/signoff/evora_apg_eco_release``, ``-j 12``
     - SIGNOFF PASS, 32 checks (frozen, record; mutants: 3 of 30 and 1 of 20 survive)
     - 32 minutes, 19.9 GB

State at this release
~~~~~~~~~~~~~~~~~~~~~

The design is timed and signed off in the three modes that the limits name, at both levels, on the base and on
metal revision 1. ``signoff/pending`` lists no item. The weaknesses of release 1.4 stay, with two changes: the one on
the fail stream is narrowed (sign-off at the top times ``fail_data`` into the merge on ``tclk`` through both rows'
slice views; flat, test mode's clamp holds the south copies' arms constant, so a capture pulse cannot observe them,
``runs/capture.rst``), and one more top mutant can survive (its verdict moved between runs at ``-j 4`` and ``-j 12``,
``runs/ci-time.rst``; 26 of 30 is the fewest that meets the bar). CI alone takes 30.0 minutes, at the aim with no
margin. No record run of the whole ``make signoff`` was made for this release: its figures are release 1.4's record
run's where the layouts are the same, and this release's partial runs above where the capture mode adds to them.

Release 1.4
-----------

Spare cells in the base of both levels, and metal revision 1 made on them as a metal-only ECO. The design handed off
is the ECO (``apg_slice_eco``, ``evora_apg_eco``); the base with spares (``apg_slice``, ``evora_apg``) is signed off
too, as the start of the ECO. RTL and benches of the base unchanged.

Changes
~~~~~~~

- Spare cells (the specification's Spare cells section): 189 in seven groups in the slice (19.8 um2, 0.95% of its
  standard cells) and 236 in eight groups at the top (24.7 um2), made by a stage of each level's flow after the scan
  stitch; spare registers on the functional clock before the tree, off the scan chains; ``scripts/spares_check.py``
  holds every spare to its plan in the final layout; the pictures outline the groups.
- The top's hold repair is bounded by the PHY inputs' partition budget (``flow/top/budget_bound.tcl``): on the first
  base with spares a 126 ps delay cell on an east copy's PHY input missed the budget by 24.4 ps
  (``runs/budgets.rst``).
- Metal revision 1 (the specification's section of that name): fail counts of enabled DUTs, and the spine's ``ID``
  with the revision in bits 11:8. The RTL, model and bench changes are patches in ``eco/``, applied to
  ``build/eco/src`` by ``make eco-src``.
- The ECO stage (``make eco``; ``runs/eco.rst``): synthesis of the patched RTL, the changed logic found by register
  name and mapped onto spares, only the touched nets routed again. The slice takes 4 spare registers, 6 spare gates
  and 4 rewires (26 nets), the top one AND2 (4 nets); no cell added, moved, resized or removed.
- ``make signoff`` judges the base and then the ECO, ``make own-checks-eco`` runs every own check on the ECO's
  layouts, and ``make handoff`` collects the ECO's views (the base's with ``HANDOFF=base``). CI adds the lock, design
  and bench items of both ECO configurations.

Record run
~~~~~~~~~~

A clean checkout of 314e826 with ``build/`` a link to a folder under ``/var/cache``, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``: 92 minutes. Sign-off: ``apg_slice`` SIGNOFF PASS, 28 checks (setup +22.1 ps,
hold +5.3 ps); ``evora_apg`` SIGNOFF PASS, 30 (setup +21.8 ps, hold +14.8 ps); ``apg_slice_eco`` SIGNOFF PASS, 29
(setup +20.5 ps, hold +5.5 ps; frozen: 0 cells added, removed, resized or moved, 26 nets rerouted);
``evora_apg_eco`` SIGNOFF PASS, 31 (setup +12.8 ps, hold +15.0 ps; 4 nets rerouted). One own check failed, for
the base and the ECO alike: ``make load-table-check`` (and its ECO twin), because the specification's memory and
PLL load table was from release 1.3's runs and three figures moved in the fourth digit (6.583 to 6.584 mW, 8.083 to
8.084 mW, 0.00073 to 0.00072 mW). The record commit 3f8376f regenerates the table from this run's base runs
(``make load-table``); both checks then pass against the base's and the ECO's runs. So the run ended with exit 2
and every other own check passed:

.. list-table::
   :header-rows: 1

   * - check
     - base with spares
     - ECO
   * - ``make ir-flat`` (0.7 V), judged
     - VDD 0.874%, VSS 0.973%, VDDPLL 0.925%; bound 1.736%, 1.629%
     - the same
   * - ``make ir-flat-ss`` (0.63 V), judged
     - VDD 0.874%, VSS 1.060%, VDDPLL 1.141%; bound 2.139%, 2.009%
     - the same
   * - split at 0.63 V, worst point in the slices
     - VDD 0.235% (bumps to pins) + 0.637% (pins to cell); VSS 0.202% + 0.608%
     - the same
   * - flat timing, clock
     - func setup +11.2 ps (SS), hold +8.4 ps (FF); insertion 544.1 ps (SS), 340.2 ps (FF); skew 79.3 ps (SS),
       55.3 ps (FF)
     - func setup +1.5 ps (SS, ``u_axil.rdata_q[8]``), hold +8.4 ps (FF); clock figures the same
   * - budgets
     - all eight copies in both modes at SS and FF, least margin 0.6 ps (slew of ``cfg_wdata[19]``, FF)
     - the same
   * - channels, SLVT, utilization
     - 10.368 um; slice 6.5%, top 3.8%; slice 62.7%
     - the same
   * - scan, reset, equivalence, spares
     - 4 and 36 chains shift; four-state resets; both final netlists equivalent to the RTL; every spare as planned
     - the same, with the four spare registers in use off the chains and equivalence against the patched RTL

``.ci/run`` on a clean checkout of 314e826 passed in 45 minutes while the record run shared the machine (169 tests
passed, 9 skipped for want of hand-off views and sign-off runs; 22 of 22 bench runs).

Release verdicts
~~~~~~~~~~~~~~~~

The sign-off verdicts of release 1.4 come from ``signoff run --release -j 12`` on a clean checkout of the record
commit 3f8376f, with ``build/`` a link to the record run's build folder (its layouts and the ECO's, unchanged), one
configuration at a time (``runs/signoff-excerpts.rst``):

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - time, peak memory
   * - ``apg_slice``
     - ``build/signoff/apg_slice_release``
     - SIGNOFF PASS, 29 checks (record 18 of 18)
     - 3 minutes, 3.6 GB
   * - ``apg_slice_eco``
     - ``build/signoff/apg_slice_eco_release``
     - SIGNOFF PASS, 30 checks (frozen, record)
     - 4 minutes, 3.7 GB
   * - ``evora_apg``
     - ``build/signoff/evora_apg_release``
     - SIGNOFF PASS, 31 checks
     - 29 minutes, 17.7 GB
   * - ``evora_apg_eco``
     - ``build/signoff/evora_apg_eco_release``
     - SIGNOFF PASS, 32 checks (frozen, record)
     - 27 minutes, 19.0 GB

The record commit's successor 70072b0 changes the README and records only. ``.ci/run`` on a clean checkout of
70072b0 passed in 42 minutes while the release runs shared the machine (169 tests passed, 9 skipped; 22 of 22
bench runs).

State at this release
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 was signed off on a base without spares. Release 1.4 adds spare cells (189 a slice, 236 at the top,
about 1% of each level's cell area) and makes metal revision 1 on them. In the record run above all four sign-off
runs give SIGNOFF PASS, and every own check passes on the base and on the ECO but the specification's load table,
whose fourth digits the record commit regenerated from that run. ``signoff/pending`` lists no item. Closed: RTL,
benches, scan, trees, grids, routing, GDS and views at both levels, budgets, utilization, hand-off, spares, the ECO
and the own checks; review findings in ``doc/design_review.rst``, the ECO's hazards as cases M1 to M6.
``signoff run --release`` on a clean checkout of the record commit 3f8376f passes at all four configurations
(``apg_slice`` 29 checks, ``apg_slice_eco`` 30, ``evora_apg`` 31, ``evora_apg_eco`` 32;
``runs/signoff-excerpts.rst``). The full targets table of this release is ``runs/targets.rst``.

Weaknesses:

- the flat IR rests on the specification's memory and PLL estimates (the kit's memory views are placeholders);
- the slice's part of the flat drop at its worst cell (VDD 0.637%, VSS 0.608% at 0.63 V) is above its 0.6% share;
- the ECO costs the top's changed end (the ID read's crossing path) 72 ps of flow slack: +1.5 ps flat, +12.8 ps at
  sign-off; its routes change every signal mask up to M6 (slice) and M7 (top);
- changed logic is found by simulation and proved only by the equivalence checks afterwards (``runs/eco.rst``);
- a spare register in use stays off the scan chains, so the four new slice registers are not scan-tested;
- sign-off hold in the slice is thin: +5.5 ps; at FF, slice input pins' slews have 0.6 ps budget margin;
- no mode times ``fail_data`` into the merge registers on ``tclk`` (no capture-mode constraints);
- top mutants: 3 of 30 survive (bar 85%), 1 of 20 in control logic (bar 70%), in logic that the ECO leaves alone;
- the slice's reset gates (60.5 um2) stay; they are the next area step.

Release 1.3
-----------

Static IR at the slow corner, judged with the specification's memory and PLL load. No RTL, testbench or layout
change.

Changes
~~~~~~~

- ``make ir-flat`` and ``make ir-flat-ss`` put exactly the specification's estimate on each memory instance (5, 3 and
  1.5 mW for the 256x128, 256x64 and 32x46) and 6 mW on the PLL, from the limits' ``power.macro_mw``, in place of
  sign-off's figure (the view's placeholder plus the estimate); a memory without an estimate fails by name. VDDPLL
  is solved at each voltage, no longer scaled from sign-off's run. Each net is also solved with sign-off's load,
  reported as a bound and not judged, and with the top's metal above the slices' pins ideal, which splits the worst
  points into the top's and the slice's parts (``runs/top-ir.rst``, section "Slow corner with the specification's
  load").
- The specification's Power section has the table of memory and PLL loads (``scripts/macro_load_table.py``, ``make
  load-table``; ``make load-table-check`` is one of the own checks).
- The README is short; this record holds the release history.

Record run
~~~~~~~~~~

A clean checkout of 71bb974 with ``build/`` a link to a folder under ``/var/cache``, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``: 73 minutes, exit 0. Its slice and top layouts (``final.def`` of the slice,
``8_eco.def`` of the top) are those of release 1.2's record build of c3cf3c2 byte for byte, so every timing, area and
sign-off figure repeats release 1.2's, and ``runs/signoff.csv`` is unchanged. ``apg_slice``: SIGNOFF PASS, 28
checks (setup +20.2 ps, hold +5.7 ps); ``evora_apg``: SIGNOFF PASS, 30 checks (setup +11.5 ps, hold +6.2 ps). Every
own check passed, among them:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - ``make ir-flat`` (0.7 V), judged
     - VDD 0.918%, VSS 0.890%, VDDPLL 0.925%; bound with sign-off's load 1.735%, 1.629%, 0.925%
   * - ``make ir-flat-ss`` (0.63 V), judged
     - VDD 0.921%, VSS 1.060%, VDDPLL 1.141%; bound with sign-off's load 2.139%, 2.009%, 1.142%
   * - split at 0.63 V, worst point in the slices
     - VDD 0.234% (bumps to pins) + 0.641% (pins to cell); VSS 0.202% + 0.611%
   * - ``make load-table-check``
     - the specification's table agrees with both sign-off runs
   * - flat timing, clock
     - func setup +14.8 ps (SS), hold +8.2 ps (FF); insertion 547.8 ps (SS), skew 59.8 ps (SS), 44.4 ps (FF)
   * - budgets
     - all eight copies in both modes at SS and FF, least margin 0.8 ps
   * - channels, SLVT, utilization
     - 10.368 um; 5.6% and 5.4%; slice 62.3%
   * - scan shift, reset simulations, equivalence
     - 4 chains (slice) and 36 (top) shift; four-state resets at both levels; both final netlists equivalent

The local run of ``.ci/run`` on a clean checkout of 71bb974 passed in 53 minutes (129 tests passed, 6 skipped for
want of hand-off views and sign-off IR runs).

Release verdicts
~~~~~~~~~~~~~~~~

The sign-off verdicts of release 1.3 come from ``signoff run --release`` on a clean checkout of the record commit
8a59e48, with its layouts rebuilt by ``make route-slice slice-views slice-gds route-top top-gds`` (5 minutes; the
slice's ``final.def`` and the top's ``8_eco.def`` and ``final.gds`` equal the record build's byte for byte), one
level at a time:

.. list-table::
   :header-rows: 1

   * - level
     - command
     - verdict
   * - ``apg_slice``
     - ``signoff run signoff/apg_slice.toml --release -j 8 --out build/signoff/apg_slice_release`` (9 minutes)
     - SIGNOFF PASS, 29 checks passed, the record among them
   * - ``evora_apg``
     - ``signoff run signoff/evora_apg.toml --release -j 12 --out build/signoff/evora_apg_release`` (62 minutes)
     - SIGNOFF PASS, 31 checks passed, the record and levels among them

Every target of the requirements is met and ``signoff/pending`` lists nothing. The commits after 8a59e48 change
documents only (the review record and these verdicts).

Rebuild on a replaced machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a new machine of the same kind, a clean checkout of the release commit b73f13e with ``build/`` a link to a folder
under ``/var/cache`` ran ``make signoff SIGNOFF_JOBS=12`` (not a recording run): 37 minutes, exit 0.
``apg_slice``: SIGNOFF PASS, 29 checks; ``evora_apg``: SIGNOFF PASS, 31 checks, the record check among them at both
levels. Every figure of ``runs/signoff.csv`` repeats within 0.1% (sign-off's setup +20.2 and +11.5 ps, hold +5.7
and +6.2 ps, cell areas, wire lengths, power and IR as recorded), and every own check passes with the record run's
figures: flat IR at 0.63 V VDD 0.921%, VSS 1.060%, VDDPLL 1.141% (bound 2.139%, 2.009%), at 0.7 V 0.918%, 0.890%,
0.925%; flat setup +14.8 ps (SS), hold +8.2 ps (FF); insertion 547.8 ps, skew 59.8 ps; channels 10.368 um; SLVT
5.6% and 5.4%; utilization 62.3%. One figure differs: the top's mutants read 90.0% (3 of 30 survive; 95% in control
logic) where the record run read 86.7%; the top's mutant stage took 1,291 s here against 2,202 s there, and the
difference was not traced further. The local ``.ci/run`` on a clean checkout of b73f13e on this machine passed in
28 minutes (129 tests passed, 6 skipped as on 71bb974, 22 of 22 bench runs).

Release 1.2
-----------

Record run
~~~~~~~~~~

The figures come from the layouts of commit c3cf3c2 as ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``
builds them from a clean checkout (build folder under ``/var/cache``, 8 threads a layout stage, 85 minutes in all,
the top's sign-off 60 of them): the sign-off runs ``build/signoff/apg_slice`` and ``build/signoff/evora_apg``, and
the project's own checks (``make own-checks``) on them. The run recorded ``runs/signoff.csv`` (commit fb054c6). In
that run ``make ir-flat-ss`` failed on the PLL's entry in its power list; the fixed check (f50f61e) was run on the
same build at fb054c6 and gives the figures in the README's targets table, as do ``make flat-record``,
``make budgets-table``, ``make area-slice`` and the pictures, run there too. Logs are rebuilt under ``build/``,
which is never committed; ``runs/runs.csv`` lists the layout runs and ``runs/signoff.csv`` the recorded sign-off
figures.

One ``make signoff`` of a clean checkout of commit c3cf3c2 gives SIGNOFF PASS at ``apg_slice`` (28 checks) and at
``evora_apg`` (30 checks), and ``signoff run --release`` passes at both levels (see Release verdicts below). The
slice now meets its utilization (62.3%, within one point of 62%). One of the project's own checks misses and is
listed in ``signoff/pending``: the flat static IR at the slow corner, VDD 2.139% and VSS 2.009% against 2%
(``make ir-flat-ss``, new in this release; at the typical corner's 0.7 V, as sign-off solves, the same layouts read
1.735% and 1.629%). Every other own check passes: the partition budgets across all eight copies in both modes at SS
and FF, flat timing and clock across both levels, flat IR at the typical corner, channels, SLVT share, utilization,
scan shift and four-state reset simulations at both levels, equivalence of both final netlists, and the floorplan
targets.

Sign-off of the record run
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels are signed off by the machine's ``signoff`` command in the whole run of commit c3cf3c2:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - main figures
   * - ``apg_slice``
     - SIGNOFF PASS
     - 28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable in a recording run
     - setup +20.2 ps, hold +5.7 ps; IR 0.56% (at most 0.6); 51.5 mW; 152,981 um of wire; coverage passes;
       mutants 100%, 100% in control logic
   * - ``evora_apg``
     - SIGNOFF PASS
     - 30 passed; frozen, antenna, faults and record not applicable in a recording run
     - setup +11.5 ps, hold +6.2 ps; IR 0.82% (at most 1.4); DRC 0 markers of 258 rules; LVS 0 shorts, 0 of
       21,507 nets open; 425.1 mW; 389,178 um of wire; mutants 86.7%, 95% in control logic

The check, failure and verdict lines of the runs are in ``runs/signoff-excerpts.rst``, and their figures in
``runs/signoff.csv``. The top's worst hold is +6.2 ps in shift mode at FF, and the slice's +5.7 ps at FF: the
slice's hold repair now pads only the ends that miss its margin and repairs hold last on the extracted routes, to
8 ps in the flow, which sign-off reads about 3 ps lower.

What the sign-off command does not measure is measured by the project's own scripts (``make own-checks``): flat
timing and clock across both levels, channels, SLVT share, utilization, flat IR at the typical and the slow corner,
the partition budgets, scan shift and four-state reset simulations, equivalence of both final netlists, and the
floorplan targets. All pass except the flat IR at the slow corner. The top's scan shift simulation passes: 36
chains, 19,090 bits, 0 errors, and 64 PHY control and output-enable ports at their idle levels through 2,361
samples.

``make signoff`` runs every step even when one fails and ends with exit 0 only when none failed: both sign-off
verdicts are PASS, or OPEN with every open item listed in ``signoff/pending``, and every own check passes or
reports a miss that ``signoff/pending`` lists as 'open' (the utilization check does so). Exit 0 therefore does not
by itself mean that every target is met; the verdict lines and the 'open' lines say which are. A listed miss whose
check fails outright still fails the target: the clean-checkout run of c3cf3c2 ended with exit 2 on
``ir-flat-ss``.

Release verdicts
~~~~~~~~~~~~~~~~

The sign-off verdicts of release 1.2 come from ``signoff run --release`` on a clean checkout of commit fb054c6 (the
record commit; its layouts are those of c3cf3c2, rebuilt with
``make route-slice slice-views slice-gds route-top top-gds``), one level at a time:

.. list-table::
   :header-rows: 1

   * - level
     - command
     - verdict
   * - ``apg_slice``
     - ``signoff run signoff/apg_slice.toml --release -j 4 --out build/signoff/apg_slice_release`` (16 minutes)
     - SIGNOFF PASS, 29 checks passed, the record among them
   * - ``evora_apg``
     - ``signoff run signoff/evora_apg.toml --release -j 12 --out build/signoff/evora_apg_release`` (59 minutes)
     - SIGNOFF PASS, 31 checks passed, the record and levels among them

The release is signed off at both levels by the sign-off command, the slice meets its utilization, and the
partition budgets hold across the eight copies. One target that the command does not judge is missed, and the
release goes ahead with it open: the flat static IR at the slow corner (see the README's targets table and
``signoff/pending``). The commits between fb054c6 and the release change documents and records, add the generator
of the forwarded clocks' tables (``scripts/clock_table.py``) with its test, and widen the top ECO stage's slew
ladder with its test case (``flow/top/eco.tcl``, ``tests/cases/eco/tight_gap.sdc``). The released layouts' ECO
stage finds nothing to repair, so the ladder does not touch them: a clean-checkout build at f8d3f53 gave the same
``build/top/8_eco.def``, byte for byte. ``make handoff`` on the record build at fb054c6 writes 24 views, and its
read-back finds 2 LEF and 9 Liberty views in agreement; on that build ``tests/test_ir_flat.py`` and
``tests/test_handoff.py`` pass (10 tests), and ``tests/test_top_eco.py`` passes (7 tests) with the ECO change.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

In ``make ci`` the tests that need the hand-off views or both levels' sign-off IR runs skip, each with its reason,
because CI builds neither (``tests/test_handoff.py``, four tests of ``tests/test_ir_flat.py``). A clean checkout of
f8d3f53 passed ``.ci/run`` in 59 minutes (122 tests passed, 5 skipped as above, 22 of 22 bench runs, the top's scan
shift simulation); the commits after it change the README and the sign-off excerpts only.

Changes
~~~~~~~

RTL changes after the freeze, each with its review case as its reason (``doc/design_review.rst``): the PHY rows are
clocked from each slice's own forwarded clock (``phy_<n|s><p>_clk``, commit c3b5232 with ``rtl/apg_clkbuf.sv``,
second review case 2), and test mode clamps the PHY outputs idle (the same commit, finding A5). Release 1.2 changes
no RTL and no testbench: its changes are in the layout scripts and the project's own checks.

Before and after this release (the slice's area record ``runs/slice-area.rst`` has the account by class):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (layouts of 75f9189)
     - release 1.2 (layouts of c3cf3c2)
   * - slice cells, utilization
     - 16,383 cells, 2,133.1 um2, 63.2%
     - 15,567 cells, 2,038.6 um2, 62.3%
   * - slice clock tree, hold cells
     - 69.1 um2, 72.8 um2
     - 34.4 um2, 31.2 um2
   * - slice sign-off setup / hold
     - +17.6 / +11.4 ps
     - +20.2 / +5.7 ps
   * - top sign-off setup / hold
     - +32.6 / +10.6 ps
     - +11.5 / +6.2 ps
   * - flat functional setup (SS) / hold (FF)
     - +16.8 / +14.3 ps
     - +14.8 / +8.2 ps
   * - pclk insertion (SS), skew (SS / FF)
     - 560.4 ps, 87.4 / 58.8 ps
     - 547.8 ps, 59.8 / 44.4 ps
   * - flat IR VDD at 0.7 V / at 0.63 V
     - 1.736% / not run
     - 1.735% / 2.139%
   * - SLVT, slice / top
     - 7.4% / 3.3%
     - 5.6% / 5.4%

Size
~~~~

``N_SLICES`` is 8. Synthesis gives 13,138 cells a slice and 9,129 at the top, so eight slices come to about 144,000
cells as placed and four to about 80,000; eight is the nearer to the estimate of 270,000 and needs no cut in
function. The design is smaller than the estimate because the estimate assumed about 30,000 cells a slice; nothing
was added to reach it.

State at this release
~~~~~~~~~~~~~~~~~~~~~

Closed: the RTL of every unit at full size (48 SRAMs at eight slices), both benches with their figures, coverage and
mutants at both levels, constraints for both modes at both levels, scan at both levels, the clock trees (the slice's
with its forwarded PHY clock and leaves aimed at sign-off's clock slew, the top's own pclk trunk with its gates
balanced against the free branches), the power grids with the IR split between the levels, routing and GDS at both
levels, the slice's abstract and timing views, an ECO stage on the routed top, the partition budgets with the top's
buffers beside the slice pins at sites fixed by rule, the slice's utilization, the hand-off views (``make handoff``),
whole sign-off of both levels, and the project's own checks across the levels. Review findings A1 to A5 and R1 to
R4 and their runs are in ``doc/design_review.rst``; the run records by class are listed in ``runs/README.rst``.

Open, in ``signoff/pending`` with its figure and cause: the flat static IR at the slow corner, VDD 2.139% and VSS
2.009% against 2%. Two grid changes were tried on these layouts and did not serve: M8 and M9 at 2.0 um read 1.593%
at 0.7 V (about 1.96% at 0.63 V), but M8 at 2.0 um breaks its spacing rule at its 5.4 um pitch; M7 at 0.8 um left
99 router violations on the top. More bumps over the slices, or more M5/M6 over the register files in the slice's
grid, are the next steps.

Weaknesses:

- the slow-corner IR keeps the memories and the PLL at the specification's power estimates, which the kit's typical
  views serve at every corner;
- hold at sign-off is thinner than in release 1.1: +5.7 ps in the slice and +6.2 ps at the top (flat, +8.2 ps at
  FF), since the slice's hold repair no longer pads ends that meet its margin;
- the budgets' driver: at FF, 12 input pins over the eight copies see a slower edge at the first cells than the
  budget's BUFx4 from an ideal edge gives the slice alone; the check holds them to the BUFx4 fed by the same edge as
  the top's last cell, where the least margin is 0.8 ps;
- in shift mode no register samples ``fail_data`` (the north copies' figures come from the merge registers'
  unconditional data check, the south copies' are cut by the case analysis), and there is no capture-mode
  constraint set, so no mode times ``fail_data`` into the merge registers on ``tclk``;
- mutants at the top: 4 of 30 survive (bar 85%) and 1 of 20 in control logic (bar 70%), each named in the run's
  report;
- the slice's reset gates (60.5 um2) stay: the specification gives every register the synchronous reset, and taking
  it off the data registers is the next area step if the slice must shrink further.

Earlier releases
----------------

Release 1.1 (the commit whose message begins "Release 1.1") was signed off at both levels on the layouts of 75f9189
with the slice's utilization open; release 1.0 on those of dc09bc9. Their figures against release 1.2 are in the
before-and-after table above, and each release commit's message names its runs and verdicts.
