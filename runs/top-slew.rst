Top: slew on the scan-enable and test-mode trees
================================================

Failing lines
-------------

The whole top sign-off of commit 1c30fac (SIGNOFF FAIL on electrical) failed ``slew/func/SS`` and
``slew/shift/SS``: 15 pins over the 0.32 ns limit in each mode, the same pins in both
(``timing/shift/SS/max_slew.rpt`` of that run)::

    rebuffer66/A   0.320000  0.363221  -0.043221 (VIOLATED)
    rebuffer68/A   0.320000  0.363218  -0.043218 (VIOLATED)
    rebuffer74/A   0.320000  0.362415  -0.042415 (VIOLATED)
    rebuffer79/A   0.320000  0.359506  -0.039506 (VIOLATED)
    rebuffer6/Y    0.320000  0.356364  -0.036364 (VIOLATED)
    ... rebuffer53/A, rebuffer72/A, rebuffer68/Y, rebuffer20/A, rebuffer21/A,
    u_fmerge.u_gap.main_data_q[101]$_SDFFE_PP0P_/SE, ...[81]/SE, rebuffer24/Y,
    load_slew5916/A 0.327746, load_slew5915/Y 0.326471

The flow's own reports of the same layout (``build/top/7_route.rpt``, ``8_eco.rpt``) gave 0 slew violations.

Cause
-----

Every failing pin lies in the buffer trees of ``scan_en`` and ``test_mode``: ``net6`` (``rebuffer6`` into
``rebuffer66``, ``68``, ``74``, ``79``), ``net68``, ``net24`` (into ``rebuffer20``, ``21`` and the scan enables of
the fail link's gap registers), and the ``load_slew5913`` to ``5916`` chain into the slices' ``test_mode``. Their
drivers were nine HB3xp67 delay cells, placed by the layout stages' load repair. Both modes' constraints hold these
ports constant (functional mode at 0, shift mode at 1), but they switch when the tester changes mode.

- Timer, not corner: under the same constraints the flow's timer gives a net held by case analysis no slew (0 ps at
  ``rebuffer6/Y``, 64 to 70 ps at ``rebuffer66/A`` from the wire alone), so neither repair nor the stage reports saw
  these nets; sign-off's timer propagates slew through them. Both judge the SS corner and the Liberty limit of
  320 ps (the SDCs set none).
- Extraction makes the flow more pessimistic, not less: with the case analysis on the two ports taken off, the
  flow's timer reads ``rebuffer66/A`` at 425.7 ps on its own extraction (``8_eco.spef``; ``net6`` 15.3 fF, 3.11 kOhm)
  and at 362.6 ps on sign-off's (``parasitics/SS.spef``; 12.6 fF, 3.13 kOhm, with sign-off's via resistances), the
  latter within 0.6 ps of sign-off's 363.2. The flow's extraction carries more ground capacitance on these nets.
- Coupling is not the cause: on sign-off's SPEF the flow's timer, case released, gives sign-off's figure within
  0.6 ps, so both read the same coupling capacitances alike. The warning RSZ-9976 in ``8_eco.log`` ("rebuffer66/A
  has 425.719") is exactly the flow's released-case slew; it names 2,509 pins with edges over 113.2 ps, most of
  them far under the limit.

Both measurements: a session of the flow's views and the routed ``8_eco`` checkpoint with the shift SDC at SS
(the router's shell, ``report_slews``, ``report_check_types -max_slew``) before and after ``unset_case_analysis`` on the two
ports, once with each SPEF.

Fix
---

The ECO stage (``flow/top/eco.tcl``, ``make eco-top``) gains a slew round. It takes the case analysis off every
port that either mode's SDC holds (``scan_en`` and ``test_mode`` in both, ``refclk`` in shift mode; a
``set_case_analysis`` that it can't read stops the stage), measures every pin's slew on the extracted wires, and
resizes the driver of each pin over the limit less ``ECO_SLEW_MARGIN`` (default 10%, so 288 ps): a delay cell
becomes a BUFx4f (HB cells have no larger size as buffers), a buffer the next one up the ladder BUFx2 to BUFx16f, in
rounds until none is left; a driver that isn't a buffer, or is already a BUFx16f, is listed as not mended. The
constraints then go back on, setup and hold repair run as before, the touched nets are routed again, and slew,
setup and hold are measured afresh. The stage fails on any pin still over its limit. The resized cells drive nets
that both modes hold constant, so no timed path changes with them. The fix needs nothing in ``route.tcl``: the
ECO stage reads the routed database and its extraction, which is where the failing slews are measurable.

Before and after
----------------

Before: the seeded build of commit 1c30fac (8 threads), its whole top sign-off in
``/var/cache/rel_build/signoff/evora_apg``. After: this branch, ``make eco-top top-gds`` (TOP_THREADS 8, only
``8_eco`` and the GDS redone), then ``signoff run signoff/evora_apg.toml --only electrical,slack -j 4 --out
build/signoff/slew_top`` (electrical PASS 13 of 13, slack PASS 42 of 42).

.. list-table::
   :header-rows: 1

   * - figure
     - before (1c30fac)
     - after (slew round)
   * - ECO round, released-case slew (flow extraction), pins over 320 / over 288 ps
     - 24 / 39, worst 425.7 ps at rebuffer66/A
     - 0 / 0
   * - sign-off max_slew, SS, func and shift
     - 15 pins over, worst 0.3632 ns at rebuffer66/A
     - 0 over, worst 0.2587 ns at rebuffer6/A
   * - cells changed in ``8_eco``
     - 1 resized
     - 10 resized (the nine HB3xp67 to BUFx4f), 3 moved, 27 nets routed again, 0 router violations
   * - flow setup WNS (slow), hold worst (``8_eco.rpt``)
     - 2.2 ps, 17.2 ps
     - 2.2 ps, 17.2 ps
   * - standard-cell area (``8_eco.rpt``)
     - 2485.8 um2
     - 2486.0 um2
   * - sign-off setup slack func SS, hold slack shift FF
     - 0.010619 ns, 0.014888 ns
     - 0.010565 ns, 0.014888 ns

Sign-off's other slacks moved by under 0.01 ps (``timing/*/*/sta.tsv`` of both runs). The round's own log lines
are ``eco: slew round 1: ...`` in ``build/top/8_eco.log``; the RSZ-9976 warning there now names ``rebuffer6/A`` at
270.2 ps, whose driver ``rebuffer7`` (an HB3xp67) stays, being under the target.

Open
----

- The round's target takes its limit from the worst pin's (``sta::max_slew_check_limit``); a pin with its own
  tighter limit is still caught by the stage's fail check, which counts every pin against its own limit.
- Only sign-off's electrical and slack groups were run on the new layout in this record; a whole top sign-off was
  not run on it here.
- The load repair in the layout stages still picks HB delay cells for these held nets; the ECO round mends them
  afterwards rather than the repair avoiding them.

Tests
-----

``python3 -m pytest tests/test_top_eco.py`` on this branch, against the routed top of 1c30fac in ``build/top``
(two invocations: ``-x`` over the whole file, then ``-k "held_trees or untouched"``):

- pass: ``test_eco_fails_without_the_routed_layout``, ``test_eco_fails_on_a_bound_it_cannot_meet``,
  ``test_eco_fails_on_a_case_analysis_it_cannot_read`` (``tests/cases/eco/bad_case.shift.sdc``),
  ``test_eco_fails_on_a_slew_it_cannot_mend`` (``tests/cases/eco/heavy_scan_tree.sdc``: 5 pF on ``net6``; the
  round climbs to BUFx16f and the stage fails), ``test_eco_mends_the_slew_of_the_held_trees``.
- listed miss, not caused by this change: ``test_eco_repairs_a_small_miss`` fails. On ``tight_gap.sdc`` the setup
  repair reaches +0.3 ps, is then taken back (RSZ-9930: timed in full, the repair had made the slack worse, -20.0 ps),
  and 11 ends still miss by 11.7 ps. The unchanged ``eco.tcl`` of 1c30fac fails the same way on the same layout
  (the router's shell running that script with ``ECO_EXTRA_SDC=tests/cases/eco/tight_gap.sdc`` in ``/tmp/slew/old``).
- listed miss, not caused by this change: ``test_eco_passes_an_untouched_layout_on_unchanged`` fails on its own
  precondition: the routed top misses (setup -2.2 ps at ``7_route`` already at 1c30fac, and now the held trees'
  slew too), so the stage is no no-op there.
