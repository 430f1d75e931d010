# Top-level own checks: slice channels and flat timing across both levels

CHECKS_BUILD := build/checks
CHECKS_THREADS ?= 4

.PHONY: channels-top vt-top clock-flat clock-flat-ss clock-flat-ff

# SLVT share of the top's own cells (the slices count in vt-slice)
vt-top: $(TOP_BUILD)/final.def
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/vt_share.py --def $< --limit 25 | tee $(CHECKS_BUILD)/vt_top.log

channels-top: build/top/final.def build/slice/apg_slice.lef
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/channels.py --def build/top/final.def --lef build/slice/apg_slice.lef --limit 12 \
	  > $(CHECKS_BUILD)/channels.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/channels.log; exit $$status

# flat timing, one mode and corner a run (clock-flat-func-ss ...)
# The slice alone and the top alone on the slice's view come first, so that
# the flat session can set its figures beside theirs; the flat session judges.
CLOCK_FLAT_RUNS := $(foreach corner,ss ff,$(foreach mode,func shift,clock-flat-$(mode)-$(corner)))
.PHONY: $(CLOCK_FLAT_RUNS)

$(CLOCK_FLAT_RUNS): clock-flat-%: $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.spef
	@run=clock_flat_$(subst -,_,$*); mkdir -p $(CHECKS_BUILD)/$$run; status=0; \
	  echo "clock-flat $*: scripts/clock_flat.tcl -> $(CHECKS_BUILD)/$$run.log"; \
	  for level in slice top flat; do \
	    log=$(CHECKS_BUILD)/$$run/$$level.log; test $$level = flat && log=$(CHECKS_BUILD)/$$run.log; \
	    env LEVEL=$$level MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	      TOP_DIR=$(TOP_BUILD) SLICE_DIR=$(SLICE_BUILD) WORK_DIR=$(CHECKS_BUILD)/$$run THREADS=$(CHECKS_THREADS) \
	      $(LAYOUT_TOOL) -exit scripts/clock_flat.tcl > $$log 2>&1 || { status=1; grep -E '^FAIL' $$log || tail -3 $$log; }; \
	  done; grep -E '^(PASS|NOTE|open)' $(CHECKS_BUILD)/$$run.log; exit $$status

# Every run goes on when one fails.
clock-flat-ss clock-flat-ff: clock-flat-%:
	@status=0; for mode in func shift; do $(MAKE) --no-print-directory clock-flat-$$mode-$* || status=1; done; exit $$status

clock-flat:
	@status=0; for corner in ss ff; do $(MAKE) --no-print-directory clock-flat-$$corner || status=1; done; exit $$status

# Static IR drop as the cells see it: the top's grid with every slice copy's
# cells and grid in one flat analysis, against the specification's 2%, with
# exactly the specification's estimate on each memory and the PLL's 6 mW on
# VDDPLL (the limits' power.macro_mw); beside it, not judged, the bound with
# sign-off's load (view plus estimate), and the worst points' split into the
# top's part (bumps to the slices' pins) and the slice's (pins to the cell).
# Lines: PASS or FAIL (judged), BOUND (not judged), SPLIT (reported).
IR_FLAT_TOP_IR ?= build/signoff/evora_apg/ir
IR_FLAT_SLICE_IR ?= build/signoff/apg_slice/ir

.PHONY: ir-flat
ir-flat: $(TOP_BUILD)/8_eco.odb $(SLICE_BUILD)/final.def
	@mkdir -p $(CHECKS_BUILD)/ir_flat
	@env TOP_DB=$(TOP_BUILD)/8_eco.odb SLICE_DEF=$(SLICE_BUILD)/final.def TOP_IR=$(IR_FLAT_TOP_IR) \
	  SLICE_IR=$(IR_FLAT_SLICE_IR) WORK_DIR=$(CHECKS_BUILD)/ir_flat THREADS=$(CHECKS_THREADS) \
	  /usr/bin/time -v $(LAYOUT_TOOL) -exit scripts/ir_flat.tcl > $(CHECKS_BUILD)/ir_flat.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|BOUND|SPLIT|ir_flat)|Elapsed|Maximum resident' $(CHECKS_BUILD)/ir_flat.log; exit $$status

# The same flat analysis at the slow corner: the standard cells' power from
# the slow corner's Liberty (0.63 V, 100 C) with the workload's activity and
# the slow corner's parasitics, read from each level's sign-off run
# (scripts/power_corner.tcl, in OpenROAD, which reads sign-off's databases),
# and the grid solved and judged at 0.63 V (VDDPLL too). The memories and the
# PLL take the specification's estimates, as at 0.7 V.
IR_FLAT_SS_VOLTS := 0.63
IR_FLAT_TOP_RUN = $(patsubst %/ir,%,$(IR_FLAT_TOP_IR))
IR_FLAT_SLICE_RUN = $(patsubst %/ir,%,$(IR_FLAT_SLICE_IR))

.PHONY: ir-flat-ss
ir-flat-ss: $(TOP_BUILD)/8_eco.odb $(SLICE_BUILD)/final.def
	@mkdir -p $(CHECKS_BUILD)/ir_flat_ss
	@for level in top slice; do \
	  run=$$([ $$level = top ] && echo $(IR_FLAT_TOP_RUN) || echo $(IR_FLAT_SLICE_RUN)); \
	  env SIGNOFF_DIR=$$run CORNER=slow OUT=$(CHECKS_BUILD)/ir_flat_ss/$${level}_watts.tcl \
	    $(PICTURE_TOOL) -no_init -exit scripts/power_corner.tcl > $(CHECKS_BUILD)/ir_flat_ss/$${level}_power.log 2>&1; \
	  grep -E '^(FAIL|power_corner)' $(CHECKS_BUILD)/ir_flat_ss/$${level}_power.log || { \
	    tail -5 $(CHECKS_BUILD)/ir_flat_ss/$${level}_power.log; exit 1; }; \
	  grep -q '^power_corner' $(CHECKS_BUILD)/ir_flat_ss/$${level}_power.log || exit 1; done
	@env TOP_DB=$(TOP_BUILD)/8_eco.odb SLICE_DEF=$(SLICE_BUILD)/final.def TOP_IR=$(IR_FLAT_TOP_IR) \
	  SLICE_IR=$(IR_FLAT_SLICE_IR) WORK_DIR=$(CHECKS_BUILD)/ir_flat_ss THREADS=$(CHECKS_THREADS) \
	  TOP_WATTS=$(CHECKS_BUILD)/ir_flat_ss/top_watts.tcl SLICE_WATTS=$(CHECKS_BUILD)/ir_flat_ss/slice_watts.tcl \
	  VOLTS=$(IR_FLAT_SS_VOLTS) \
	  /usr/bin/time -v $(LAYOUT_TOOL) -exit scripts/ir_flat.tcl > $(CHECKS_BUILD)/ir_flat_ss.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|BOUND|SPLIT|ir_flat)|Elapsed|Maximum resident' $(CHECKS_BUILD)/ir_flat_ss.log; exit $$status

# partition budgets
# The slice's SDC of each mode against the budget table, then every slice
# copy's port paths in the flat timing against the same table, both modes at
# SS and FF. Every run goes on when one fails.
BUDGETS := constraints/apg_slice.budgets.csv
BUDGET_BUILD := $(CHECKS_BUILD)/budgets
BUDGET_RUNS := $(foreach corner,ss ff,$(foreach mode,func shift,budgets-$(mode)-$(corner)))
.PHONY: budgets budgets-sdc budgets-table $(BUDGET_RUNS)

budgets-sdc: $(SLICE_BUILD)/final.def
	python3 scripts/budgets.py --budgets $(BUDGETS) sdc --netlist $(SLICE_BUILD)/final.v

# The slice alone comes first, for the slews that the table's driving cells
# give; the flat session judges.
$(BUDGET_RUNS): budgets-%: $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.spef
	@mkdir -p $(BUDGET_BUILD); run=$(subst -,_,$*); echo "budgets $*: scripts/budgets.tcl -> $(BUDGET_BUILD)/$$run.log"; \
	  for level in slice flat; do \
	    log=$(BUDGET_BUILD)/$$run.log; test $$level = slice && log=$(BUDGET_BUILD)/$${run}_slice.log; \
	    env LEVEL=$$level MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) TOP_DIR=$(TOP_BUILD) \
	      SLICE_DIR=$(SLICE_BUILD) BUDGETS=$(BUDGETS) WORK_DIR=$(BUDGET_BUILD)/$$run \
	      RESULT_FILE=$(BUDGET_BUILD)/budgets_$$run.txt THREADS=$(CHECKS_THREADS) \
	      $(LAYOUT_TOOL) -exit scripts/budgets.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|budgets )' $$log | tail -12; test $$status = 0 || test $$level = flat || exit $$status; \
	  done; exit $$status

budgets:
	@mkdir -p $(BUDGET_BUILD); status=0; \
	  { git rev-parse --short HEAD; git status --porcelain --untracked-files=no | wc -l; } > $(BUDGET_BUILD)/commit.txt; \
	  $(MAKE) --no-print-directory budgets-sdc || status=1; \
	  for run in $(BUDGET_RUNS); do $(MAKE) --no-print-directory $$run || status=1; done; exit $$status

# the table in the documents, from the table and the last make budgets
budgets-table:
	python3 scripts/budgets.py --budgets $(BUDGETS) table --results $(BUDGET_BUILD) --out doc/budgets.rst

# flat timing record: make clock-flat on the current commit, then the record from its logs
.PHONY: flat-record
flat-record:
	@{ git rev-parse --short HEAD; git status --porcelain --untracked-files=no | wc -l; } > $(CHECKS_BUILD)/flat_record_commit.txt
	@$(MAKE) --no-print-directory clock-flat || echo "flat-record: make clock-flat failed, and the record shows how"
	python3 scripts/flat_record.py --logs $(CHECKS_BUILD) --commit $(CHECKS_BUILD)/flat_record_commit.txt --out runs/flat-timing.rst
