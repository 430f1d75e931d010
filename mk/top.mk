# Top-level flow, synthesis to routing (included by the top Makefile after mk/slice.mk)
#
# The top is laid out around the slice's views and the PLL's. Its netlist
# comes from synthesis with apg_slice kept as a black box of its timing view.

ifndef LAYOUT_TOOL
include tools/tools.mk
endif

TOP := evora_apg
TOP_SYN := build/syn/$(TOP)
TOP_BUILD := build/top
TOP_SDC ?= constraints/evora_apg.func.sdc
TOP_SHIFT_SDC ?= constraints/evora_apg.shift.sdc
TOP_CAPTURE_SDC ?= constraints/evora_apg.capture.sdc
TOP_THREADS ?= 8
TOP_SYNTH_SCRIPT ?= tools/synth_top.tcl

# slice views: the slice's own hand-off views, made by the slice's flow
# (mk/slice.mk) when they are missing or out of date. The choice is no longer
# made when make starts, so one make call from a clean checkout lays the top
# out on the same views as a later one. Trial views written here from the
# routed slice database (trial-views-top) serve only for experiments.
TOP_TRIAL := $(TOP_BUILD)/trial
TOP_SLICE_DIR := $(SLICE_BUILD)
TOP_SLICE_VIEWS := $(SLICE_BUILD)/apg_slice.lef $(SLICE_BUILD)/apg_slice_ss.lib $(SLICE_BUILD)/apg_slice_ff.lib

TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_PLL_VIEWS := views/apg_pll.lef views/apg_pll_ss.lib views/apg_pll_ff.lib
TOP_COMMON := flow/common/platform.tcl
TOP_LAYOUT_COMMON := $(TOP_COMMON) flow/top/session.tcl flow/top/report.tcl flow/top/pin_buffers.tcl $(TOP_PLL_VIEWS) $(TOP_SLICE_VIEWS)
TOP_SPARES := flow/common/spares.tcl flow/top/spares_plan.txt
TOP_ENV = DESIGN=$(TOP) BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) CAPTURE_SDC_FILE=$(TOP_CAPTURE_SDC) \
  SLICE_DIR=$(TOP_SLICE_DIR) THREADS=$(TOP_THREADS)

# Each stage runs when the content of its inputs changes, not their dates,
# as in the slice's flow: a stage's .inputs file holds the hashes of its
# scripts, its input checkpoint, the constraints, the views and the tool
# version, and is rewritten only when one differs.
# $(call top_inputs,STAMP,FILES,WORDS)
define top_inputs
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# run a layout stage: $(call top_stage,SCRIPT,LOG,EXTRA_ENV)
define top_stage
	@mkdir -p $(TOP_BUILD)
	@echo "top: $(1) -> $(2)"
	@env $(TOP_ENV) $(3) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

.PHONY: syn-top fp-top scan-top gpl-top stitch-top spares-top place-top cts-top route-top eco-top
.PHONY: picture-top trial-views-top clean-top top-force

# trial slice views, one session a corner
# They follow the content of the slice's routed database, which this flow
# reads but never builds.
$(TOP_TRIAL)/views.inputs: top-force
	$(call top_inputs,$@,$(SLICE_BUILD)/7_route.odb $(SLICE_BUILD)/7_route.spef $(SLICE_SDC) flow/top/slice_trial_views.tcl,$(LAYOUT_VERSION))

$(TOP_TRIAL)/apg_slice_%.lib: $(TOP_TRIAL)/views.inputs
	@test -f $(SLICE_BUILD)/7_route.odb || { echo "top: no routed slice in $(SLICE_BUILD) for trial views"; exit 1; }
	@echo "top: trial slice view ($*) -> $(TOP_TRIAL)/views_$*.log"
	@env SLICE_DIR=$(SLICE_BUILD) OUT_DIR=$(TOP_TRIAL) CORNER=$(if $(filter ss,$*),slow,fast) \
	  SDC_FILE=$(SLICE_SDC) THREADS=$(TOP_THREADS) $(LAYOUT_TOOL) -exit flow/top/slice_trial_views.tcl \
	  > $(TOP_TRIAL)/views_$*.log 2>&1 || { tail -30 $(TOP_TRIAL)/views_$*.log; exit 1; }

$(TOP_TRIAL)/apg_slice.lef: $(TOP_TRIAL)/apg_slice_ss.lib

trial-views-top: $(TOP_TRIAL)/apg_slice_ss.lib $(TOP_TRIAL)/apg_slice_ff.lib

# synthesis
$(TOP_SYN)/synth.inputs: top-force | $(TOP_SLICE_VIEWS)
	@mkdir -p $(TOP_SYN)
	@printf '%s\n' $(TOP_RTL) > $(TOP_SYN)/files.f.new
	@if cmp -s $(TOP_SYN)/files.f.new $(TOP_SYN)/files.f; then rm $(TOP_SYN)/files.f.new; \
	  else mv $(TOP_SYN)/files.f.new $(TOP_SYN)/files.f; fi
	$(call top_inputs,$@,$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) $(TOP_COMMON) views/apg_pll_ss.lib $(TOP_SLICE_DIR)/apg_slice_ss.lib,$(SYNTH_VERSION))

$(TOP_SYN)/synth.v: $(TOP_SYN)/synth.inputs
	@echo "top: synthesis -> $(TOP_SYN)/synth.log"
	@$(SYNTH_TOOL) $(TOP_SYNTH_SCRIPT) top $(TOP) files $(TOP_SYN)/files.f sdc $(TOP_SDC) \
	  out $(TOP_SYN) threads $(TOP_THREADS) pll_lib views/apg_pll_ss.lib \
	  slice_lib $(TOP_SLICE_DIR)/apg_slice_ss.lib > $(TOP_SYN)/synth.log 2>&1 \
	  || { tail -30 $(TOP_SYN)/synth.log; exit 1; }
	@cp $(TOP_SDC) $(TOP_SYN)/synth.sdc
	@cat $(TOP_SYN)/cells.rpt

syn-top: $(TOP_SYN)/synth.v

# floorplan: outline, slices, PLL and keep-out, regions, taps, power grid, pins
$(TOP_BUILD)/1_floorplan.inputs: $(TOP_SYN)/synth.v top-force
	$(call top_inputs,$@,$< $(TOP_SDC) flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_LAYOUT_COMMON),$(LAYOUT_VERSION))

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.inputs
	$(call top_stage,flow/top/floorplan.tcl,$(TOP_BUILD)/1_floorplan.log,NETLIST=$(TOP_SYN)/synth.v)
	@cat $(TOP_BUILD)/1_floorplan.rpt

fp-top: $(TOP_BUILD)/1_floorplan.odb

# later stages, each from the checkpoint before it
# Once the tree is built, the shift-mode constraints are timed beside the
# functional ones.
# $(4): further inputs of the stage
define top_next_stage
$(TOP_BUILD)/$(2).inputs: $(TOP_BUILD)/$(1).odb top-force
	$$(call top_inputs,$$@,$$< $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC) flow/top/$(3).tcl $(TOP_LAYOUT_COMMON) $(4),$$(LAYOUT_VERSION))

$(TOP_BUILD)/$(2).odb: $(TOP_BUILD)/$(2).inputs
	$$(call top_stage,flow/top/$(3).tcl,$(TOP_BUILD)/$(2).log)
endef

$(eval $(call top_next_stage,1_floorplan,2_scan_swap,scan_swap))
$(eval $(call top_next_stage,2_scan_swap,3_global_place,global_place))
$(eval $(call top_next_stage,3_global_place,4_scan_stitch,scan_stitch))
$(eval $(call top_next_stage,4_scan_stitch,4_spares,spares,$(TOP_SPARES)))
$(eval $(call top_next_stage,4_spares,5_place,place))
$(eval $(call top_next_stage,5_place,6_cts,cts,flow/top/budget_bound.tcl flow/top/clock_tree.tcl constraints/apg_slice.budgets.csv))
$(eval $(call top_next_stage,6_cts,7_route,route,flow/top/budget_bound.tcl constraints/apg_slice.budgets.csv))
# ECO on the routed layout: balances the pclk tree and repairs what still
# misses setup or hold on the extracted wires, and routes the touched nets
# again; with nothing to do it passes the routed files on unchanged
# (flow/top/eco.tcl, 8_eco.eco.rpt).
$(eval $(call top_next_stage,7_route,8_eco,eco,flow/top/budget_bound.tcl flow/top/clock_tree.tcl constraints/apg_slice.budgets.csv))

scan-top: $(TOP_BUILD)/2_scan_swap.odb
gpl-top: $(TOP_BUILD)/3_global_place.odb
stitch-top: $(TOP_BUILD)/4_scan_stitch.odb
spares-top: $(TOP_BUILD)/4_spares.odb
	@cat $(TOP_BUILD)/4_spares.rpt
place-top: $(TOP_BUILD)/5_place.odb
	@cat $(TOP_BUILD)/5_place.rpt $(TOP_BUILD)/5_place.stages.rpt
cts-top: $(TOP_BUILD)/6_cts.odb
	@cat $(TOP_BUILD)/6_cts.rpt
route-top: $(TOP_BUILD)/final.def
	@cat $(TOP_BUILD)/7_route.rpt $(TOP_BUILD)/8_eco.eco.rpt
eco-top: $(TOP_BUILD)/8_eco.odb
	@cat $(TOP_BUILD)/8_eco.eco.rpt

# the routed layout, after its ECO, under the names that sign-off reads, and
# the tables of its spare cells (spares.tsv, spare_groups.tsv)
$(TOP_BUILD)/9_spares.inputs: $(TOP_BUILD)/8_eco.odb top-force
	$(call top_inputs,$@,$< flow/top/spares_table.tcl $(TOP_LAYOUT_COMMON) $(TOP_SPARES),$(LAYOUT_VERSION))

$(TOP_BUILD)/final.def: $(TOP_BUILD)/9_spares.inputs
	$(call top_stage,flow/top/spares_table.tcl,$(TOP_BUILD)/9_spares.log)
	cp $(TOP_BUILD)/8_eco.def $@
	cp $(TOP_BUILD)/8_eco.v $(TOP_BUILD)/final.v
	cp $(TOP_BUILD)/8_eco.spef $(TOP_BUILD)/final.spef

# layout pictures of the placed and the routed top, for the documents
# The README opens with the small one, 1,000 pixels wide; the documents take
# the full-size ones.
TOP_PICTURES := doc/images/evora_apg_placed.png doc/images/evora_apg_routed.png doc/images/evora_apg_small.png

doc/images/evora_apg_placed.png: $(TOP_BUILD)/5_place.odb flow/top/picture.tcl
doc/images/evora_apg_routed.png: $(TOP_BUILD)/final.def flow/top/picture.tcl
doc/images/evora_apg_small.png: $(TOP_BUILD)/final.def flow/top/picture.tcl
$(TOP_PICTURES):
	@mkdir -p $(dir $@)
	@env QT_QPA_PLATFORM=offscreen DEF_FILE=$(if $(findstring placed,$@),$(TOP_BUILD)/5_place.def,$(TOP_BUILD)/final.def) \
	  IMAGE_FILE=$(TOP_BUILD)/$(notdir $@) SLICE_DIR=$(TOP_SLICE_DIR) WIDTH=$(if $(findstring small,$@),1000,5000) \
	  $(PICTURE_TOOL) -no_init -exit flow/top/picture.tcl > $(TOP_BUILD)/$(basename $(notdir $@)).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/$(basename $(notdir $@)).log; exit 1; }
	@python3 scripts/png_note.py $(TOP_BUILD)/$(notdir $@) $@ "make picture-top, flow/top/picture.tcl" \
	  $(TOP_BUILD)/$(notdir $@).marks

picture-top: $(TOP_PICTURES)

# the placed layout for the early sign-off run
TOP_EARLY_INPUT ?= $(TOP_BUILD)/5_place.def
$(TOP_BUILD)/5_place.def: $(TOP_BUILD)/5_place.odb

clean-top:
	rm -rf $(TOP_SYN) $(TOP_BUILD)

top-force:

# GDS: the routed DEF with the kit's cell layouts, the hardened slice's GDS
# and the PLL as a black box by its LEF
# The slice's GDS is read here but never built, as for the trial views.
.PHONY: top-gds
TOP_GDS_INPUTS := $(SLICE_BUILD)/final.gds $(TOP_SLICE_DIR)/apg_slice.lef views/apg_pll.lef \
  flow/top/merge_gds.py flow/common/merge_gds.py $(TOP_COMMON)

$(TOP_BUILD)/9_gds.inputs: $(TOP_BUILD)/final.def top-force
	@test -f $(SLICE_BUILD)/final.gds || { echo "top: no slice GDS in $(SLICE_BUILD)"; exit 1; }
	$(call top_inputs,$@,$< $(TOP_GDS_INPUTS),$(shell $(KLAYOUT_PYTHON) -c 'import klayout.db as k; print(k.__version__)'))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/9_gds.inputs
	@echo "top: flow/top/merge_gds.py -> $(TOP_BUILD)/9_gds.log"
	@$(KLAYOUT_PYTHON) flow/top/merge_gds.py --design $(TOP) --def $(TOP_BUILD)/final.def --out $@ \
	  --lef views/apg_pll.lef --lef $(TOP_SLICE_DIR)/apg_slice.lef --block apg_slice=$(SLICE_BUILD)/final.gds \
	  --black-box apg_pll > $(TOP_BUILD)/9_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/9_gds.log; rm -f $@; exit 1; }
	@grep -E '^merge_gds: .*( placed |stays empty)' $(TOP_BUILD)/9_gds.log; tail -1 $(TOP_BUILD)/9_gds.log

top-gds: $(TOP_BUILD)/final.gds

# feed points of the drop analysis, kept beside the sign-off configuration;
# sign-off's rebuilt check holds them to the grid stage's own list
.PHONY: top-power-sources
top-power-sources:
	@test -f $(TOP_BUILD)/power_sources.toml || { echo "top: no power grid in $(TOP_BUILD)"; exit 1; }
	@cmp -s $(TOP_BUILD)/power_sources.toml signoff/evora_apg.power.toml \
	  || cp $(TOP_BUILD)/power_sources.toml signoff/evora_apg.power.toml

# spare cells: every planned spare in the final layout with its master, inputs
# tied, output open, registers on the tree of their group's clock ungated;
# SPARES_USED names the spares that an ECO has taken
.PHONY: spares-check-top
spares-check-top: $(TOP_BUILD)/final.def
	python3 scripts/spares_check.py --plan flow/top/spares_plan.txt --def $< --netlist $(TOP_BUILD)/final.v \
	  --top $(TOP) --table $(TOP_BUILD)/spares.tsv $(if $(SPARES_USED),--used $(SPARES_USED)) \
	  | tee $(TOP_BUILD)/spares_check.log

include tools/equiv_top.mk
