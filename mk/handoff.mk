# Hand-off views from the routed databases (included by the top Makefile after mk/eco.mk)
#
# HANDOFF names the design that is collected: eco (the default), the ECO of
# metal revision 1 on the base's layers (make eco), which is the design handed
# off; or base, the base with spares (make route-slice ... top-gds). Each goes
# to its own folder, build/handoff/eco or build/handoff/base, with a manifest
# that names it. The slice's views and both GDS come from their own stages; the
# top's abstract and its timing models, one corner a session, are written here.

HANDOFF ?= eco
HANDOFF_DIR := build/handoff/$(HANDOFF)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_SLICE := $(if $(filter base,$(HANDOFF)),$(SLICE_BUILD),$(ECO_SLICE))
HANDOFF_TOP := $(if $(filter base,$(HANDOFF)),$(TOP_BUILD),$(ECO_TOP))
# the targets that make the layouts and the slice's views of each design
HANDOFF_LAYOUTS := $(if $(filter base,$(HANDOFF)),route-slice slice-views slice-gds route-top top-gds,eco)
HANDOFF_TOP_VIEWS := $(HANDOFF_WORK)/evora_apg.lef $(patsubst %,$(HANDOFF_WORK)/evora_apg_%.lib,$(HANDOFF_CORNERS))
HANDOFF_TOP_INPUTS := $(HANDOFF_TOP)/8_eco.odb $(HANDOFF_TOP)/final.spef $(HANDOFF_SLICE)/apg_slice.lef \
  views/apg_pll.lef $(TOP_COMMON)
HANDOFF_ENV = TOP_DIR=$(HANDOFF_TOP) SLICE_DIR=$(HANDOFF_SLICE) THREADS=$(TOP_THREADS)

.PHONY: handoff handoff-views handoff-check handoff-which handoff-force

# any other name fails every hand-off target before it builds anything
handoff-which:
	@case "$(HANDOFF)" in eco|base) ;; *) echo "FAIL handoff: HANDOFF=$(HANDOFF), not eco or base"; exit 1 ;; esac

$(HANDOFF_WORK)/abstract.inputs: $(HANDOFF_TOP)/final.def handoff-force | handoff-which
	$(call top_inputs,$@,$(HANDOFF_TOP_INPUTS) flow/handoff/top_abstract.tcl,$(LAYOUT_VERSION))

$(HANDOFF_WORK)/evora_apg.lef: $(HANDOFF_WORK)/abstract.inputs
	@echo "handoff ($(HANDOFF)): flow/handoff/top_abstract.tcl -> $(HANDOFF_WORK)/abstract.log"
	@env $(HANDOFF_ENV) OUT_FILE=$@ $(LAYOUT_TOOL) -exit flow/handoff/top_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

define handoff_view
$(HANDOFF_WORK)/view_$(1).inputs: $(HANDOFF_TOP)/final.def handoff-force | handoff-which
	$$(call top_inputs,$$@,$(HANDOFF_TOP_INPUTS) $(HANDOFF_SLICE)/apg_slice_$(1).lib views/apg_pll_$(1).lib $(TOP_SDC) flow/handoff/top_timing_view.tcl,$$(LAYOUT_VERSION))

$(HANDOFF_WORK)/evora_apg_$(1).lib: $(HANDOFF_WORK)/view_$(1).inputs
	@echo "handoff ($(HANDOFF)): flow/handoff/top_timing_view.tcl ($(1)) -> $(HANDOFF_WORK)/view_$(1).log"
	@env $(HANDOFF_ENV) CORNER=$(1) SDC_FILE=$(TOP_SDC) OUT_FILE=$$@ $(LAYOUT_TOOL) -exit flow/handoff/top_timing_view.tcl \
	  > $(HANDOFF_WORK)/view_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/view_$(1).log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner))))

handoff-views: $(HANDOFF_TOP_VIEWS)

# every view read back: abstracts against the netlists, timing models against the constraints
HANDOFF_CHECK_LIBS = $(foreach corner,$(HANDOFF_CORNERS), \
  --lib $(HANDOFF_DIR)/lib/apg_slice_$(corner).lib $(HANDOFF_DIR)/sdc/apg_slice.func.sdc $(HANDOFF_DIR)/netlist/apg_slice.v apg_slice \
  --lib $(HANDOFF_DIR)/lib/evora_apg_$(corner).lib $(HANDOFF_DIR)/sdc/evora_apg.func.sdc $(HANDOFF_DIR)/netlist/evora_apg.v evora_apg \
  --lib $(HANDOFF_DIR)/lib/apg_pll_$(corner).lib - - -)

handoff-check: handoff-which
	python3 scripts/view_check.py --lef $(HANDOFF_DIR)/lef/apg_slice.lef apg_slice $(HANDOFF_DIR)/netlist/apg_slice.v \
	  --lef $(HANDOFF_DIR)/lef/evora_apg.lef evora_apg $(HANDOFF_DIR)/netlist/evora_apg.v $(HANDOFF_CHECK_LIBS) \
	  > $(HANDOFF_DIR)/view_check.log 2>&1; status=$$?; cat $(HANDOFF_DIR)/view_check.log; exit $$status

handoff: handoff-which $(HANDOFF_LAYOUTS) handoff-views
	python3 scripts/handoff.py --design $(HANDOFF) --slice-dir $(HANDOFF_SLICE) --top-dir $(HANDOFF_TOP) \
	  --base-slice-dir $(SLICE_BUILD) --base-top-dir $(TOP_BUILD) --work-dir $(HANDOFF_WORK) --out $(HANDOFF_DIR)
	@$(MAKE) --no-print-directory handoff-check

handoff-force:
