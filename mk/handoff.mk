# Hand-off views from the routed databases (included by the top Makefile after mk/top.mk)
#
# The slice's views and both GDS come from their own stages; the top's
# abstract and its timing models, one corner a session, are written here.

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_TOP_VIEWS := $(HANDOFF_WORK)/evora_apg.lef $(patsubst %,$(HANDOFF_WORK)/evora_apg_%.lib,$(HANDOFF_CORNERS))
HANDOFF_TOP_INPUTS := $(TOP_BUILD)/8_eco.odb $(TOP_BUILD)/final.spef $(SLICE_BUILD)/apg_slice.lef \
  views/apg_pll.lef $(TOP_COMMON)
HANDOFF_ENV = TOP_DIR=$(TOP_BUILD) SLICE_DIR=$(SLICE_BUILD) THREADS=$(TOP_THREADS)

.PHONY: handoff handoff-views handoff-check handoff-force

$(HANDOFF_WORK)/abstract.inputs: $(TOP_BUILD)/final.def handoff-force
	$(call top_inputs,$@,$(HANDOFF_TOP_INPUTS) flow/handoff/top_abstract.tcl,$(LAYOUT_VERSION))

$(HANDOFF_WORK)/evora_apg.lef: $(HANDOFF_WORK)/abstract.inputs
	@echo "handoff: flow/handoff/top_abstract.tcl -> $(HANDOFF_WORK)/abstract.log"
	@env $(HANDOFF_ENV) OUT_FILE=$@ $(LAYOUT_TOOL) -exit flow/handoff/top_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

define handoff_view
$(HANDOFF_WORK)/view_$(1).inputs: $(TOP_BUILD)/final.def handoff-force
	$$(call top_inputs,$$@,$(HANDOFF_TOP_INPUTS) $(SLICE_BUILD)/apg_slice_$(1).lib views/apg_pll_$(1).lib $(TOP_SDC) flow/handoff/top_timing_view.tcl,$$(LAYOUT_VERSION))

$(HANDOFF_WORK)/evora_apg_$(1).lib: $(HANDOFF_WORK)/view_$(1).inputs
	@echo "handoff: flow/handoff/top_timing_view.tcl ($(1)) -> $(HANDOFF_WORK)/view_$(1).log"
	@env $(HANDOFF_ENV) CORNER=$(1) SDC_FILE=$(TOP_SDC) OUT_FILE=$$@ $(LAYOUT_TOOL) -exit flow/handoff/top_timing_view.tcl \
	  > $(HANDOFF_WORK)/view_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/view_$(1).log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner))))

handoff-views: $(HANDOFF_TOP_VIEWS)

# every view read back: abstracts against the netlists, timing models against the constraints
HANDOFF_CHECK_LIBS = $(foreach corner,$(HANDOFF_CORNERS), \
  --lib $(HANDOFF)/lib/apg_slice_$(corner).lib $(HANDOFF)/sdc/apg_slice.func.sdc $(HANDOFF)/netlist/apg_slice.v apg_slice \
  --lib $(HANDOFF)/lib/evora_apg_$(corner).lib $(HANDOFF)/sdc/evora_apg.func.sdc $(HANDOFF)/netlist/evora_apg.v evora_apg \
  --lib $(HANDOFF)/lib/apg_pll_$(corner).lib - - -)

handoff-check:
	python3 scripts/view_check.py --lef $(HANDOFF)/lef/apg_slice.lef apg_slice $(HANDOFF)/netlist/apg_slice.v \
	  --lef $(HANDOFF)/lef/evora_apg.lef evora_apg $(HANDOFF)/netlist/evora_apg.v $(HANDOFF_CHECK_LIBS) \
	  > $(HANDOFF)/view_check.log 2>&1; status=$$?; cat $(HANDOFF)/view_check.log; exit $$status

handoff: route-slice slice-views slice-gds route-top top-gds handoff-views
	python3 scripts/handoff.py --slice-dir $(SLICE_BUILD) --top-dir $(TOP_BUILD) --work-dir $(HANDOFF_WORK) --out $(HANDOFF)
	@$(MAKE) --no-print-directory handoff-check

handoff-force:
