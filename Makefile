# Evora-APG build

.PHONY: all test model-test bench lock fn-slice fn-top early-slice early-top gate-slice gate-top ci-flow ci clean
.PHONY: signoff signoff-slice signoff-top own-checks

all: route-slice

# Every recipe runs in bash with pipefail, so that a check piped into tee
# still fails make when it fails.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk
include mk/slice.mk
include mk/top.mk
include mk/checks.mk
include mk/gatesim.mk
include mk/eco_src.mk
include mk/eco.mk
include mk/eco_checks.mk
include mk/handoff.mk

SIGNOFF := signoff
SIGNOFF_OUT := build/signoff
# --record after a change that moves the main figures (the run then writes
# runs/signoff.csv, to be committed), --release for a release
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
# simulation jobs of the function items that CI runs (bench, coverage, mutants):
# they are independent runs, and take most of CI's time at -j 4
FN_JOBS ?= 12
# pytest workers: the top's ECO-stage tests take about a minute each on 4 threads
TEST_WORKERS ?= 3

# model, views and benches
model-test:
	python3 -m pytest -q -n $(TEST_WORKERS) model/tests tests

bench:
	bash tb/run.sh slice top

test: model-test bench

# sign-off items that need only the sources
lock:
	$(SIGNOFF) lock

fn-slice:
	$(SIGNOFF) run signoff/apg_slice.toml --only lock,design,bench,coverage,mutants -j $(FN_JOBS) --out $(SIGNOFF_OUT)/fn_slice

fn-top:
	$(SIGNOFF) run signoff/evora_apg.toml --only lock,design,bench,coverage,mutants -j $(FN_JOBS) --out $(SIGNOFF_OUT)/fn_top

# constraints and taps on the placed databases
early-slice: $(SLICE_BUILD)/5_place.odb
	$(SIGNOFF) run signoff/apg_slice.toml --early $(SLICE_BUILD)/5_place.def --out $(SIGNOFF_OUT)/early_slice

early-top: $(TOP_EARLY_INPUT)
	$(SIGNOFF) run signoff/evora_apg.toml --early $(TOP_EARLY_INPUT) --out $(SIGNOFF_OUT)/early_top

# routed levels held to their slack, electrical and router figures
gate-slice: route-slice
	python3 scripts/flow_gate.py apg_slice $(SLICE_BUILD)/7_route.rpt $(SLICE_BUILD)/7_route.drc.rpt

gate-top: route-top
	python3 scripts/flow_gate.py evora_apg $(TOP_BUILD)/8_eco.rpt $(TOP_BUILD)/7_route.drc.rpt

# the flow at full size, with the project's own checks
ci-flow: route-slice slice-views slice-gds checks-slice scan-sim-slice equiv-slice gate-slice reset-sim-slice route-top \
  gate-top equiv-top reset-sim-top channels-top vt-top spares-check-top clock-flat

# what every landing runs; the top's scan shift, the longest check, comes last
# The benches run once, as sign-off's bench items in fn-slice and fn-top (the
# same runs that make bench runs), so CI runs the tests without make bench.
ci: lock fn-slice fn-top ci-eco ci-flow early-slice early-top model-test scan-sim-top

# Whole sign-off, outside CI: every level of the base from the committed
# files to GDS, sign-off's command on the slice and then on the top (which
# reads the slice's run), and the project's own checks across the levels;
# then the ECO of metal revision 1 on that base (make eco), sign-off's command
# on its slice and top (mk/eco.mk), and the same own checks on its layouts
# (mk/eco_checks.mk). SIGNOFF_FLAGS goes to all four runs. Every step runs
# even when one before it fails; the target fails if any did.
signoff-slice: route-slice slice-views slice-gds
	$(SIGNOFF) run signoff/apg_slice.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/apg_slice

signoff-top: route-top top-gds
	$(SIGNOFF) run signoff/evora_apg.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/evora_apg

# Every own check runs even when one before it fails; the target fails if any did.
OWN_CHECKS := checks-slice scan-sim-slice equiv-slice reset-sim-slice equiv-top reset-sim-top channels-top vt-top spares-check-top \
  clock-flat ir-flat ir-flat-ss load-table-check budgets scan-sim-top
own-checks:
	@status=0; for step in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || { echo "make own-checks: $$step failed"; status=1; }; done; exit $$status

SIGNOFF_STEPS := signoff-slice signoff-top own-checks eco signoff-slice-eco signoff-top-eco own-checks-eco
signoff:
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed"; status=1; }; done; exit $$status

# the memory and PLL load table of the specification, from both levels' sign-off runs;
# load-table-check fails if the specification's table differs from the runs'
.PHONY: load-table load-table-check
load-table:
	python3 scripts/macro_load_table.py $(SIGNOFF_OUT)/apg_slice $(SIGNOFF_OUT)/evora_apg

load-table-check:
	python3 scripts/macro_load_table.py --check $(SIGNOFF_OUT)/apg_slice $(SIGNOFF_OUT)/evora_apg

clean: clean-slice clean-top
