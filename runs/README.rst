Runs
====

``runs.csv`` has one row a run: the stage it reached, the slow-corner setup WNS and TNS and the worst hold
slack from the routed stage's report (``build/<level>/7_route.rpt``), the global router's overflow after its
last iteration, the detailed router's violation count, the standard-cell area without taps, and the
utilization by the plan's definition. An empty field was not reported by that run. Each run that decided
something has a record ``<run>.rst`` beside it.

``slice-base`` is the run found in ``build/slice`` before the hand-off stages were added; its global
routing printed no overflow figure.

Records by class
----------------

.. list-table::
   :header-rows: 1

   * - class
     - record
   * - IR drop (the top's grid, the slices' pin pattern, the flat check's response to the grid; the slow corner)
     - ``top-ir.rst``
   * - DRC (rule M4.W.3 in the slice copies; the top's M3.A.1 window markers)
     - ``slice-m4-pads.rst``, ``top-drc-m3.rst``
   * - timing (the west end's port regions, hold padding, the ECO stage)
     - ``top-west-end.rst``, ``top-closure.rst``, ``top-causes.rst``
   * - clocking (the forwarded PHY clocks, the test-mode clamp; the flat pclk skew and the west end's clock gates;
       skew judged with OCV and the routed tree balanced again)
     - ``phy-clock.rst``, ``top-clock-skew.rst``, ``top-clock-ocv.rst``
   * - partition budgets
     - ``budgets.rst``
   * - area (the slice's standard cells by class at each stage, and the fixes that brought it to 62.3%)
     - ``slice-area.rst`` (tables written by ``make area-slice``)
   * - function (the top's surviving mutants; test-mode entry with refclk stopped)
     - ``top-mutants.rst``, ``test-entry.rst``
   * - flat timing across both levels
     - ``flat-timing.rst`` (written by ``make flat-record``)
   * - sign-off
     - ``signoff.csv`` (figures recorded by ``signoff run --record``), ``signoff-excerpts.rst``
   * - releases (the runs and sign-off verdicts of each release, the before-and-after figures, the state and
       weaknesses at release)
     - ``releases.rst``
   * - targets (every row of the latest release's targets table in full, with the base's figures beside the ECO's)
     - ``targets.rst``
   * - test modes (the stuck-at capture mode's constraints, its first timing at both levels, the paths between the
       aclk and pclk domains on the capture pulse)
     - ``capture.rst``
   * - CI (``.ci/run`` timed alone on clean checkouts, what repeated, what was cut)
     - ``ci-time.rst``
