# Top-level own checks: slice channels and flat timing across both levels
#
# Each check's recipe is a macro of the folders that it reads and writes: the
# base's targets here call it with the base's layouts and build/checks, and
# the ECO's (mk/eco_checks.mk) with the ECO's layouts and build/eco/checks, so
# that both run the same commands.

CHECKS_BUILD := build/checks
CHECKS_THREADS ?= 4

# timing modes, one SDC of each at both levels in constraints/
TIMING_MODES := func shift capture

.PHONY: channels-top vt-top clock-flat clock-flat-ss clock-flat-ff

# SLVT share of the top's own cells (the slices count in vt-slice)
# $(call vt_top_check,TOP_DIR,OUT)
define vt_top_check
	@mkdir -p $(2)
	python3 scripts/vt_share.py --def $(1)/final.def --limit 25 | tee $(2)/vt_top.log
endef

vt-top: $(TOP_BUILD)/final.def
	$(call vt_top_check,$(TOP_BUILD),$(CHECKS_BUILD))

# $(call channels_check,TOP_DIR,SLICE_DIR,OUT)
define channels_check
	@mkdir -p $(3)
	python3 scripts/channels.py --def $(1)/final.def --lef $(2)/apg_slice.lef --limit 12 \
	  > $(3)/channels.log 2>&1; status=$$?; cat $(3)/channels.log; exit $$status
endef

channels-top: $(TOP_BUILD)/final.def $(SLICE_BUILD)/apg_slice.lef
	$(call channels_check,$(TOP_BUILD),$(SLICE_BUILD),$(CHECKS_BUILD))

# flat timing, one mode and corner a run (clock-flat-func-ss ...)
# The slice alone and the top alone on the slice's view come first, so that
# the flat session can set its figures beside theirs; the flat session judges.
CLOCK_FLAT_RUNS := $(foreach corner,ss ff,$(foreach mode,$(TIMING_MODES),clock-flat-$(mode)-$(corner)))
.PHONY: $(CLOCK_FLAT_RUNS)

# $(call clock_flat_run,MODE-CORNER,TOP_DIR,SLICE_DIR,OUT)
define clock_flat_run
	@run=clock_flat_$(subst -,_,$(1)); mkdir -p $(4)/$$run; status=0; \
	  echo "clock-flat $(1): scripts/clock_flat.tcl -> $(4)/$$run.log"; \
	  for level in slice top flat; do \
	    log=$(4)/$$run/$$level.log; test $$level = flat && log=$(4)/$$run.log; \
	    env LEVEL=$$level MODE=$(word 1,$(subst -, ,$(1))) CORNER=$(word 2,$(subst -, ,$(1))) \
	      TOP_DIR=$(2) SLICE_DIR=$(3) WORK_DIR=$(4)/$$run THREADS=$(CHECKS_THREADS) \
	      $(LAYOUT_TOOL) -exit scripts/clock_flat.tcl > $$log 2>&1 || { status=1; grep -E '^FAIL' $$log || tail -3 $$log; }; \
	  done; grep -E '^(PASS|NOTE|open)' $(4)/$$run.log; exit $$status
endef

$(CLOCK_FLAT_RUNS): clock-flat-%: $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.spef
	$(call clock_flat_run,$*,$(TOP_BUILD),$(SLICE_BUILD),$(CHECKS_BUILD))

# Every run goes on when one fails.
clock-flat-ss clock-flat-ff: clock-flat-%:
	@status=0; for mode in $(TIMING_MODES); do $(MAKE) --no-print-directory clock-flat-$$mode-$* || status=1; done; exit $$status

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

# $(call ir_flat_check,TOP_DIR,SLICE_DIR,OUT,TOP_IR,SLICE_IR,EXTRA_ENV)
define ir_flat_check
	@mkdir -p $(3)/ir_flat
	@env TOP_DB=$(1)/8_eco.odb SLICE_DEF=$(2)/final.def TOP_IR=$(4) \
	  SLICE_IR=$(5) WORK_DIR=$(3)/ir_flat THREADS=$(CHECKS_THREADS) $(6) \
	  /usr/bin/time -v $(LAYOUT_TOOL) -exit scripts/ir_flat.tcl > $(3)/ir_flat.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|BOUND|SPLIT|ir_flat)|Elapsed|Maximum resident' $(3)/ir_flat.log; exit $$status
endef

.PHONY: ir-flat
ir-flat: $(TOP_BUILD)/8_eco.odb $(SLICE_BUILD)/final.def
	$(call ir_flat_check,$(TOP_BUILD),$(SLICE_BUILD),$(CHECKS_BUILD),$(IR_FLAT_TOP_IR),$(IR_FLAT_SLICE_IR))

# The same flat analysis at the slow corner: the standard cells' power from
# the slow corner's Liberty (0.63 V, 100 C) with the workload's activity and
# the slow corner's parasitics, read from each level's sign-off run
# (scripts/power_corner.tcl, in OpenROAD, which reads sign-off's databases),
# and the grid solved and judged at 0.63 V (VDDPLL too). The memories and the
# PLL take the specification's estimates, as at 0.7 V.
IR_FLAT_SS_VOLTS := 0.63
IR_FLAT_TOP_RUN = $(patsubst %/ir,%,$(IR_FLAT_TOP_IR))
IR_FLAT_SLICE_RUN = $(patsubst %/ir,%,$(IR_FLAT_SLICE_IR))

# $(call ir_flat_ss_check,TOP_DIR,SLICE_DIR,OUT,TOP_IR,SLICE_IR,EXTRA_ENV)
define ir_flat_ss_check
	@mkdir -p $(3)/ir_flat_ss
	@for level in top slice; do \
	  run=$$([ $$level = top ] && echo $(patsubst %/ir,%,$(4)) || echo $(patsubst %/ir,%,$(5))); \
	  env SIGNOFF_DIR=$$run CORNER=slow OUT=$(3)/ir_flat_ss/$${level}_watts.tcl \
	    $(PICTURE_TOOL) -no_init -exit scripts/power_corner.tcl > $(3)/ir_flat_ss/$${level}_power.log 2>&1; \
	  grep -E '^(FAIL|power_corner)' $(3)/ir_flat_ss/$${level}_power.log || { \
	    tail -5 $(3)/ir_flat_ss/$${level}_power.log; exit 1; }; \
	  grep -q '^power_corner' $(3)/ir_flat_ss/$${level}_power.log || exit 1; done
	@env TOP_DB=$(1)/8_eco.odb SLICE_DEF=$(2)/final.def TOP_IR=$(4) \
	  SLICE_IR=$(5) WORK_DIR=$(3)/ir_flat_ss THREADS=$(CHECKS_THREADS) \
	  TOP_WATTS=$(3)/ir_flat_ss/top_watts.tcl SLICE_WATTS=$(3)/ir_flat_ss/slice_watts.tcl \
	  VOLTS=$(IR_FLAT_SS_VOLTS) $(6) \
	  /usr/bin/time -v $(LAYOUT_TOOL) -exit scripts/ir_flat.tcl > $(3)/ir_flat_ss.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|BOUND|SPLIT|ir_flat)|Elapsed|Maximum resident' $(3)/ir_flat_ss.log; exit $$status
endef

.PHONY: ir-flat-ss
ir-flat-ss: $(TOP_BUILD)/8_eco.odb $(SLICE_BUILD)/final.def
	$(call ir_flat_ss_check,$(TOP_BUILD),$(SLICE_BUILD),$(CHECKS_BUILD),$(IR_FLAT_TOP_IR),$(IR_FLAT_SLICE_IR))

# partition budgets
# The slice's SDC of each mode against the budget table, then every slice
# copy's port paths in the flat timing against the same table, every mode at
# SS and FF. Every run goes on when one fails.
BUDGETS := constraints/apg_slice.budgets.csv
BUDGET_BUILD := $(CHECKS_BUILD)/budgets
BUDGET_RUNS := $(foreach corner,ss ff,$(foreach mode,$(TIMING_MODES),budgets-$(mode)-$(corner)))
.PHONY: budgets budgets-sdc budgets-table $(BUDGET_RUNS)

# $(call budgets_sdc_check,SLICE_DIR)
define budgets_sdc_check
	python3 scripts/budgets.py --budgets $(BUDGETS) sdc --netlist $(1)/final.v
endef

budgets-sdc: $(SLICE_BUILD)/final.def
	$(call budgets_sdc_check,$(SLICE_BUILD))

# The slice alone comes first, for the slews that the table's driving cells
# give; the flat session judges.
# $(call budgets_run,MODE-CORNER,TOP_DIR,SLICE_DIR,OUT)
define budgets_run
	@mkdir -p $(4); run=$(subst -,_,$(1)); echo "budgets $(1): scripts/budgets.tcl -> $(4)/$$run.log"; \
	  for level in slice flat; do \
	    log=$(4)/$$run.log; test $$level = slice && log=$(4)/$${run}_slice.log; \
	    env LEVEL=$$level MODE=$(word 1,$(subst -, ,$(1))) CORNER=$(word 2,$(subst -, ,$(1))) TOP_DIR=$(2) \
	      SLICE_DIR=$(3) BUDGETS=$(BUDGETS) WORK_DIR=$(4)/$$run \
	      RESULT_FILE=$(4)/budgets_$$run.txt THREADS=$(CHECKS_THREADS) \
	      $(LAYOUT_TOOL) -exit scripts/budgets.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|budgets )' $$log | tail -12; test $$status = 0 || test $$level = flat || exit $$status; \
	  done; exit $$status
endef

$(BUDGET_RUNS): budgets-%: $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.spef
	$(call budgets_run,$*,$(TOP_BUILD),$(SLICE_BUILD),$(BUDGET_BUILD))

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
