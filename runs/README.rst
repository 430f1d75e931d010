Runs
====

``runs.csv`` has one row a run: the stage it reached, the slow-corner setup WNS and TNS and the worst hold
slack from the routed stage's report (``build/<level>/7_route.rpt``), the global router's overflow after its
last iteration, the detailed router's violation count, the standard-cell area without taps, and the
utilization by the plan's definition. An empty field was not reported by that run. Each run that decided
something has a record ``<run>.rst`` beside it.

``slice-base`` is the run found in ``build/slice`` before the hand-off stages were added; its global
routing printed no overflow figure.
