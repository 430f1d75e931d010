# Slice partition flow, synthesis to hand-off views (included by the top Makefile)

ifndef LAYOUT_TOOL
include tools/tools.mk
endif

SLICE_TOP := apg_slice
SLICE_SYN := build/syn/$(SLICE_TOP)
SLICE_BUILD := build/slice
SLICE_SDC ?= constraints/apg_slice.func.sdc
SLICE_THREADS ?= 8

# sources: the file list of the slice's design description, which sign-off reads too
SLICE_DESIGN := designs/$(SLICE_TOP).json
SLICE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN))

SLICE_COMMON := flow/common/platform.tcl
SLICE_LAYOUT_COMMON := $(SLICE_COMMON) flow/common/layout.tcl flow/slice/report.tcl
SLICE_SPARES := flow/common/spares.tcl flow/slice/spares_plan.txt

# Each stage runs when the content of its inputs changes, not their dates: a
# stage's .inputs file holds the hashes of its scripts, its input checkpoint,
# the constraints and the tool version, and is rewritten only when one differs.
# $(call slice_inputs,STAMP,FILES,WORDS)
define slice_inputs
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

SLICE_SYNTH_VERSION = $(SYNTH_VERSION)
SLICE_LAYOUT_VERSION = $(LAYOUT_VERSION)
SLICE_ENV = DESIGN=$(SLICE_TOP) BUILD_DIR=$(SLICE_BUILD) SDC_FILE=$(SLICE_SDC) THREADS=$(SLICE_THREADS)

# run a layout stage: $(call slice_stage,SCRIPT,LOG,EXTRA_ENV)
define slice_stage
	@mkdir -p $(SLICE_BUILD)
	@echo "slice: $(1) -> $(2)"
	@env $(SLICE_ENV) $(3) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

.PHONY: syn-slice fp-slice scan-slice gpl-slice stitch-slice spares-slice place-slice cts-slice route-slice
.PHONY: picture-slice clean-slice slice-force

# synthesis
$(SLICE_SYN)/synth.inputs: slice-force
	@mkdir -p $(SLICE_SYN)
	@printf '%s\n' $(SLICE_RTL) > $(SLICE_SYN)/files.f.new
	@if cmp -s $(SLICE_SYN)/files.f.new $(SLICE_SYN)/files.f; then rm $(SLICE_SYN)/files.f.new; \
	  else mv $(SLICE_SYN)/files.f.new $(SLICE_SYN)/files.f; fi
	$(call slice_inputs,$@,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) $(SLICE_COMMON),$(SLICE_SYNTH_VERSION))

$(SLICE_SYN)/synth.v: $(SLICE_SYN)/synth.inputs
	@echo "slice: synthesis -> $(SLICE_SYN)/synth.log"
	@$(SYNTH_TOOL) $(SYNTH_SCRIPT) top $(SLICE_TOP) files $(SLICE_SYN)/files.f sdc $(SLICE_SDC) \
	  out $(SLICE_SYN) threads $(SLICE_THREADS) > $(SLICE_SYN)/synth.log 2>&1 || { tail -30 $(SLICE_SYN)/synth.log; exit 1; }
	@cp $(SLICE_SDC) $(SLICE_SYN)/synth.sdc
	@cat $(SLICE_SYN)/cells.rpt

syn-slice: $(SLICE_SYN)/synth.v

# floorplan: outline, SRAMs, taps, power grid, pins
$(SLICE_BUILD)/1_floorplan.inputs: $(SLICE_SYN)/synth.v slice-force
	$(call slice_inputs,$@,$< $(SLICE_SDC) flow/slice/floorplan.tcl flow/slice/pdn.tcl $(SLICE_LAYOUT_COMMON),$(SLICE_LAYOUT_VERSION))

$(SLICE_BUILD)/1_floorplan.odb: $(SLICE_BUILD)/1_floorplan.inputs
	$(call slice_stage,flow/slice/floorplan.tcl,$(SLICE_BUILD)/1_floorplan.log,NETLIST=$(SLICE_SYN)/synth.v)
	@cat $(SLICE_BUILD)/1_floorplan.rpt

fp-slice: $(SLICE_BUILD)/1_floorplan.odb

# later stages, each from the checkpoint before it
# $(4): further inputs of the stage
define slice_next_stage
$(SLICE_BUILD)/$(2).inputs: $(SLICE_BUILD)/$(1).odb slice-force
	$$(call slice_inputs,$$@,$$< $(SLICE_SDC) flow/slice/$(3).tcl $(SLICE_LAYOUT_COMMON) $(4),$$(SLICE_LAYOUT_VERSION))

$(SLICE_BUILD)/$(2).odb: $(SLICE_BUILD)/$(2).inputs
	$$(call slice_stage,flow/slice/$(3).tcl,$(SLICE_BUILD)/$(2).log)
endef

$(eval $(call slice_next_stage,1_floorplan,2_scan_swap,scan_swap))
$(eval $(call slice_next_stage,2_scan_swap,3_global_place,global_place))
$(eval $(call slice_next_stage,3_global_place,4_scan_stitch,scan_stitch))
$(eval $(call slice_next_stage,4_scan_stitch,4_spares,spares,$(SLICE_SPARES)))
$(eval $(call slice_next_stage,4_spares,5_place,place))
$(eval $(call slice_next_stage,5_place,6_cts,cts))
$(eval $(call slice_next_stage,6_cts,7_route,route))

scan-slice: $(SLICE_BUILD)/2_scan_swap.odb
gpl-slice: $(SLICE_BUILD)/3_global_place.odb
stitch-slice: $(SLICE_BUILD)/4_scan_stitch.odb
spares-slice: $(SLICE_BUILD)/4_spares.odb
	@cat $(SLICE_BUILD)/4_spares.rpt
place-slice: $(SLICE_BUILD)/5_place.odb
	@cat $(SLICE_BUILD)/5_place.rpt
cts-slice: $(SLICE_BUILD)/6_cts.odb
	@cat $(SLICE_BUILD)/6_cts.rpt
route-slice: $(SLICE_BUILD)/final.def
	@cat $(SLICE_BUILD)/7_route.rpt $(SLICE_BUILD)/8_final.rpt

# final checks; the layout, netlist and parasitics that sign-off reads
$(SLICE_BUILD)/8_final.inputs: $(SLICE_BUILD)/7_route.odb slice-force
	$(call slice_inputs,$@,$< $(SLICE_BUILD)/7_route.spef flow/slice/final.tcl $(SLICE_LAYOUT_COMMON) $(SLICE_SPARES),$(SLICE_LAYOUT_VERSION))

$(SLICE_BUILD)/final.def: $(SLICE_BUILD)/8_final.inputs
	$(call slice_stage,flow/slice/final.tcl,$(SLICE_BUILD)/8_final.log)

# hand-off views
# The abstract, and a timing view a corner, each in a session of its own.
.PHONY: slice-views slice-gds
SLICE_CORNERS := ss tt ff
SLICE_VIEWS := $(SLICE_BUILD)/$(SLICE_TOP).lef $(patsubst %,$(SLICE_BUILD)/$(SLICE_TOP)_%.lib,$(SLICE_CORNERS))

$(SLICE_BUILD)/9_abstract.inputs: $(SLICE_BUILD)/final.def slice-force
	$(call slice_inputs,$@,$(SLICE_BUILD)/7_route.odb flow/slice/abstract.tcl $(SLICE_COMMON) flow/common/layout.tcl,$(SLICE_LAYOUT_VERSION))

$(SLICE_BUILD)/$(SLICE_TOP).lef: $(SLICE_BUILD)/9_abstract.inputs
	$(call slice_stage,flow/slice/abstract.tcl,$(SLICE_BUILD)/9_abstract.log)

define slice_view
$(SLICE_BUILD)/9_view_$(1).inputs: $(SLICE_BUILD)/final.def slice-force
	$$(call slice_inputs,$$@,$(SLICE_BUILD)/7_route.odb $(SLICE_BUILD)/final.spef $(SLICE_SDC) flow/slice/timing_view.tcl $(SLICE_COMMON) flow/common/layout.tcl,$$(SLICE_LAYOUT_VERSION))

$(SLICE_BUILD)/$(SLICE_TOP)_$(1).lib: $(SLICE_BUILD)/9_view_$(1).inputs
	$$(call slice_stage,flow/slice/timing_view.tcl,$(SLICE_BUILD)/9_view_$(1).log,CORNER=$(1))
endef
$(foreach corner,$(SLICE_CORNERS),$(eval $(call slice_view,$(corner))))

slice-views: $(SLICE_VIEWS)

# GDS: the routed DEF with the kit's cell layouts, by KLayout
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(SLICE_BUILD)/9_gds.inputs: $(SLICE_BUILD)/final.def slice-force
	$(call slice_inputs,$@,$< flow/common/merge_gds.py $(SLICE_COMMON),$(shell $(KLAYOUT_PYTHON) -c 'import klayout.db as k; print(k.__version__)'))

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/9_gds.inputs
	@echo "slice: flow/common/merge_gds.py -> $(SLICE_BUILD)/9_gds.log"
	@$(KLAYOUT_PYTHON) flow/common/merge_gds.py --design $(SLICE_TOP) --def $(SLICE_BUILD)/final.def --out $@ \
	  > $(SLICE_BUILD)/9_gds.log 2>&1 || { tail -20 $(SLICE_BUILD)/9_gds.log; rm -f $@; exit 1; }
	@tail -1 $(SLICE_BUILD)/9_gds.log

slice-gds: $(SLICE_BUILD)/final.gds

# scan
# The chain check and the shift simulation read the final netlist and the
# chain order that the stitch stage wrote.
.PHONY: scan-check-slice scan-sim-slice
SLICE_CHAINS := $(SLICE_BUILD)/scan_chains.txt
SLICE_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_32x46.sv

scan-check-slice: $(SLICE_BUILD)/final.def
	python3 scripts/scan_chains.py --netlist $(SLICE_BUILD)/final.v --chains $(SLICE_CHAINS) --top $(SLICE_TOP) \
	  --chains-expected 4 --spares flow/slice/spares_plan.txt $(if $(SPARES_USED),--spares-used $(SPARES_USED)) \
	  | tee $(SLICE_BUILD)/scan_check.log

# ctl_phy_idle is held at 1, as the spine holds it in test mode, and every
# PHY output but the clock must then show the idle vector for the whole shift.
SLICE_IDLE_HIGH := phy_(ce_n|we_n|re_n)
SLICE_IDLE_LOW := phy_(cle|ale|wp_n|dq_out|dq_oe|strobe)|fail_valid

scan-sim-slice: $(SLICE_BUILD)/final.def
	python3 scripts/scan_shift.py --netlist $(SLICE_BUILD)/final.v --chains $(SLICE_CHAINS) --top $(SLICE_TOP) \
	  --clock pclk --hold test_mode=1 --hold scan_en=1 --hold rst_n=1 --hold ctl_phy_idle=1 \
	  --idle '$(SLICE_IDLE_HIGH)=1' --idle '$(SLICE_IDLE_LOW)=0' $(addprefix --model ,$(SLICE_MODELS)) \
	  --out $(SLICE_BUILD)/scan_sim --threads $(SLICE_THREADS) > $(SLICE_BUILD)/scan_sim.log 2>&1; \
	  status=$$?; cat $(SLICE_BUILD)/scan_sim.log; exit $$status

# own measurements
# SLVT share and utilization on the routed slice; the floorplan and scan
# targets on the placed one, with the routed layers. The keep-out is the
# floorplan's halo around each SRAM.
.PHONY: vt-slice utilization-slice floorplan-check-slice checks-slice
SLICE_HALO := 2.0

vt-slice: $(SLICE_BUILD)/final.def
	python3 scripts/vt_share.py --def $< --limit 25 | tee $(SLICE_BUILD)/vt_share.log

utilization-slice: $(SLICE_BUILD)/final.def
	python3 scripts/utilization.py --def $< --target 62 --pending signoff/pending | tee $(SLICE_BUILD)/utilization.log

floorplan-check-slice: $(SLICE_BUILD)/final.def
	python3 scripts/floorplan_check.py --placed $(SLICE_BUILD)/5_place.def --routed $< --chains $(SLICE_CHAINS) \
	  --chains-expected 4 --utilization 62 --keepout $(SLICE_HALO) --top-edge 'phy_*' --centre pclk \
	  --top-layer M6 --supply-layer M6 --spares flow/slice/spares_plan.txt | tee $(SLICE_BUILD)/floorplan_check.log

# The flow's DRC deck over the whole slice GDS, for the rule that sign-off's
# sampled windows at the slice can't see (runs/slice-m4-pads.rst); the
# memories' LEFs name the footprint of a marker.
.PHONY: drc-deck-slice
SLICE_MACRO_LEFS = $(shell echo 'source flow/common/platform.tcl; puts $$macro_lefs' | tclsh)
drc-deck-slice: $(SLICE_BUILD)/final.gds
	python3 scripts/drc_deck.py --gds $< --out $(SLICE_BUILD)/drc_deck --only-checked --rule M4.W.3 \
	  --threads 2 $(addprefix --lef ,$(SLICE_MACRO_LEFS)) > $(SLICE_BUILD)/drc_deck.log 2>&1; \
	  status=$$?; cat $(SLICE_BUILD)/drc_deck.log; exit $$status

# spare cells: every planned spare in the final layout with its master, inputs
# tied, output open, registers on the pclk port's tree ungated; SPARES_USED
# names the spares that an ECO has taken
.PHONY: spares-check-slice
spares-check-slice: $(SLICE_BUILD)/final.def
	python3 scripts/spares_check.py --plan flow/slice/spares_plan.txt --def $< --netlist $(SLICE_BUILD)/final.v \
	  --top $(SLICE_TOP) --table $(SLICE_BUILD)/spares.tsv --clock-root pclk $(if $(SPARES_USED),--used $(SPARES_USED)) \
	  | tee $(SLICE_BUILD)/spares_check.log

checks-slice: scan-check-slice vt-slice utilization-slice floorplan-check-slice drc-deck-slice spares-check-slice

# standard-cell area by class at each stage (runs/slice-area.rst); a report,
# not a check
.PHONY: area-slice
area-slice: $(SLICE_BUILD)/final.def
	python3 scripts/area_account.py --top $(SLICE_TOP) --synth $(SLICE_SYN)/synth.v \
	  --stage "scan=$(SLICE_BUILD)/2_scan_swap.v" --stage "placed=$(SLICE_BUILD)/5_place.v" \
	  --stage "tree+hold=$(SLICE_BUILD)/6_cts.v" --stage "routed=$(SLICE_BUILD)/7_route.v" \
	  --csv $(SLICE_BUILD)/area.csv | tee $(SLICE_BUILD)/area.rpt

# layout pictures of the placed and the routed slice, for the documents
.PHONY: picture-slice
SLICE_PICTURES := doc/images/apg_slice_placed.png doc/images/apg_slice_routed.png

doc/images/apg_slice_placed.png: $(SLICE_BUILD)/5_place.odb flow/slice/picture.tcl
doc/images/apg_slice_routed.png: $(SLICE_BUILD)/final.def flow/slice/picture.tcl
$(SLICE_PICTURES):
	@mkdir -p $(dir $@)
	@env QT_QPA_PLATFORM=offscreen DEF_FILE=$(if $(findstring placed,$@),$(SLICE_BUILD)/5_place.def,$(SLICE_BUILD)/final.def) \
	  IMAGE_FILE=$(SLICE_BUILD)/$(notdir $@) $(PICTURE_TOOL) -no_init -exit flow/slice/picture.tcl \
	  > $(SLICE_BUILD)/$(basename $(notdir $@)).log 2>&1 || { tail -20 $(SLICE_BUILD)/$(basename $(notdir $@)).log; exit 1; }
	@python3 scripts/png_note.py $(SLICE_BUILD)/$(notdir $@) $@ "make picture-slice, flow/slice/picture.tcl" \
	  $(SLICE_BUILD)/$(notdir $@).marks

picture-slice: $(SLICE_PICTURES)

clean-slice:
	rm -rf $(SLICE_SYN) $(SLICE_BUILD)

slice-force:

include tools/equiv_slice.mk
