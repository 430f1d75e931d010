# Metal-only functional ECO of both levels on their spare cells (included by the top Makefile after mk/eco_src.mk)
#
# The patched copy's RTL (make eco-src) is synthesized with the base's own scripts and settings; the changed logic
# is found by register name and mapped onto the base's spares (scripts/eco_patch.py); the edits are made on the
# base's routed database and only the touched nets are routed again (flow/eco/*.tcl). The slice comes first; the top
# is then patched with the ECO's slice views and GDS. Each stage is redone when the content of its inputs changes,
# as in mk/slice.mk: its .inputs file holds their hashes and the tool version.

ECO_BUILD := build/eco
ECO_SLICE := $(ECO_BUILD)/slice
ECO_TOP := $(ECO_BUILD)/top
ECO_SLICE_SYN := $(ECO_BUILD)/syn/$(SLICE_TOP)
ECO_TOP_SYN := $(ECO_BUILD)/syn/$(TOP)
ECO_SLICE_DESIGN := $(ECO_SRC)/designs/apg_slice_eco.json
ECO_TOP_DESIGN := $(ECO_SRC)/designs/evora_apg_eco.json
ECO_THREADS ?= 4
ECO_PATCH_SCRIPTS := scripts/eco_patch.py scripts/netlist.py
ECO_COMMON := flow/eco/eco_common.tcl
ECO_TOP_VIEWS := $(ECO_SLICE)/$(SLICE_TOP).lef $(ECO_SLICE)/$(SLICE_TOP)_ss.lib $(ECO_SLICE)/$(SLICE_TOP)_ff.lib
TECH_LEF = $(shell echo 'source flow/common/platform.tcl; puts $$tech_lef' | tclsh)

# $(call eco_inputs,STAMP,FILES,WORDS)
define eco_inputs
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# the file list of a patched design description, one path a line
define eco_file_list
	@mkdir -p $(2)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1) > $(2)/files.f.new
	@if cmp -s $(2)/files.f.new $(2)/files.f; then rm $(2)/files.f.new; else mv $(2)/files.f.new $(2)/files.f; fi
endef

.PHONY: eco-syn-slice eco-patch-slice eco-slice eco-slice-views eco-slice-gds eco-layers-slice
.PHONY: eco-syn-top eco-patch-top eco-top-route eco-top-layout eco-top-gds eco-layers-top eco eco-force

# slice: synthesis of the patched RTL, as mk/slice.mk runs it (gatesyn's result does not depend on its threads)
$(ECO_SLICE_SYN)/synth.inputs: $(ECO_SRC_DONE) eco-force
	$(call eco_file_list,$(ECO_SLICE_DESIGN),$(ECO_SLICE_SYN))
	$(call eco_inputs,$@,$$(cat $(ECO_SLICE_SYN)/files.f) $(SLICE_SDC) $(SYNTH_SCRIPT) $(SLICE_COMMON),$(SLICE_SYNTH_VERSION))

$(ECO_SLICE_SYN)/synth.v: $(ECO_SLICE_SYN)/synth.inputs
	@echo "eco: slice synthesis -> $(ECO_SLICE_SYN)/synth.log"
	@$(SYNTH_TOOL) $(SYNTH_SCRIPT) top $(SLICE_TOP) files $(ECO_SLICE_SYN)/files.f sdc $(SLICE_SDC) \
	  out $(ECO_SLICE_SYN) threads $(ECO_THREADS) > $(ECO_SLICE_SYN)/synth.log 2>&1 \
	  || { tail -30 $(ECO_SLICE_SYN)/synth.log; exit 1; }
	@cp $(SLICE_SDC) $(ECO_SLICE_SYN)/synth.sdc
	@cat $(ECO_SLICE_SYN)/cells.rpt

eco-syn-slice: $(ECO_SLICE_SYN)/synth.v

# slice: the base's setup slack at every pin, then the patch on its spares
$(ECO_SLICE)/slacks.inputs: $(SLICE_BUILD)/final.def eco-force
	$(call eco_inputs,$@,$(SLICE_BUILD)/7_route.odb $(SLICE_BUILD)/7_route.spef $(SLICE_SDC) flow/eco/slacks.tcl $(SLICE_LAYOUT_COMMON),$(SLICE_LAYOUT_VERSION))

$(ECO_SLICE)/base_slacks.tsv: $(ECO_SLICE)/slacks.inputs
	@echo "eco slice: flow/eco/slacks.tcl -> $(ECO_SLICE)/slacks.log"
	@env $(ECO_SLICE_ENV) LEVEL=slice BASE_DIR=$(SLICE_BUILD) OUT=$@ $(LAYOUT_TOOL) -exit flow/eco/slacks.tcl \
	  > $(ECO_SLICE)/slacks.log 2>&1 || { tail -20 $(ECO_SLICE)/slacks.log; exit 1; }

$(ECO_SLICE)/patch.inputs: $(ECO_SLICE_SYN)/synth.v $(SLICE_BUILD)/final.def $(ECO_SLICE)/base_slacks.tsv eco-force
	$(call eco_inputs,$@,$< $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v $(SLICE_BUILD)/spares.tsv $(ECO_SLICE)/base_slacks.tsv $(ECO_PATCH_SCRIPTS),)

$(ECO_SLICE)/patch/edits.tcl: $(ECO_SLICE)/patch.inputs
	@echo "eco: slice patch -> $(ECO_SLICE)/patch.log"
	@python3 scripts/eco_patch.py --base $(SLICE_BUILD)/final.v --new $(ECO_SLICE_SYN)/synth.v --top $(SLICE_TOP) \
	  --spares $(SLICE_BUILD)/spares.tsv --def $(SLICE_BUILD)/final.def --hold scan_en=0 --ignore 'out:scan_out*' \
	  --slacks $(ECO_SLICE)/base_slacks.tsv --out $(ECO_SLICE)/patch > $(ECO_SLICE)/patch.log 2>&1 || { tail -20 $(ECO_SLICE)/patch.log; exit 1; }
	@tail -1 $(ECO_SLICE)/patch.log

eco-patch-slice: $(ECO_SLICE)/patch/edits.tcl

# slice: the edits on the routed base, only the touched nets routed again
ECO_SLICE_ENV = DESIGN=$(SLICE_TOP) BUILD_DIR=$(ECO_SLICE) SDC_FILE=$(SLICE_SDC) THREADS=$(ECO_THREADS)

# $(call eco_slice_stage,SCRIPT,LOG,EXTRA_ENV)
define eco_slice_stage
	@mkdir -p $(ECO_SLICE)
	@echo "eco slice: $(1) -> $(2)"
	@env $(ECO_SLICE_ENV) $(3) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

$(ECO_SLICE)/7_route.inputs: $(ECO_SLICE)/patch/edits.tcl eco-force
	$(call eco_inputs,$@,$(SLICE_BUILD)/7_route.odb $(SLICE_BUILD)/7_route.spef $< $(ECO_SLICE)/patch/points.tcl \
	  $(SLICE_SDC) flow/eco/slice_eco.tcl $(ECO_COMMON) $(SLICE_LAYOUT_COMMON),$(SLICE_LAYOUT_VERSION))

$(ECO_SLICE)/7_route.odb: $(ECO_SLICE)/7_route.inputs
	$(call eco_slice_stage,flow/eco/slice_eco.tcl,$(ECO_SLICE)/7_eco.log,BASE_DIR=$(SLICE_BUILD) \
	  EDITS=$(ECO_SLICE)/patch/edits.tcl POINTS=$(ECO_SLICE)/patch/points.tcl)

# the slice's own final checks, on the ECO's checkpoint
$(ECO_SLICE)/8_final.inputs: $(ECO_SLICE)/7_route.odb eco-force
	$(call eco_inputs,$@,$< $(ECO_SLICE)/7_route.spef flow/slice/final.tcl $(SLICE_LAYOUT_COMMON),$(SLICE_LAYOUT_VERSION))

$(ECO_SLICE)/final.def: $(ECO_SLICE)/8_final.inputs
	$(call eco_slice_stage,flow/slice/final.tcl,$(ECO_SLICE)/8_final.log)

eco-slice: $(ECO_SLICE)/final.def
	@cat $(ECO_SLICE)/patch/cones.txt | head -20
	@head -8 $(ECO_SLICE)/7_eco.rpt

# slice views: the abstract and a timing view a corner, each in a session of its own, by the slice's own scripts
ECO_SLICE_VIEWS := $(ECO_SLICE)/$(SLICE_TOP).lef $(patsubst %,$(ECO_SLICE)/$(SLICE_TOP)_%.lib,$(SLICE_CORNERS))

$(ECO_SLICE)/9_abstract.inputs: $(ECO_SLICE)/final.def eco-force
	$(call eco_inputs,$@,$(ECO_SLICE)/7_route.odb flow/slice/abstract.tcl $(SLICE_COMMON) flow/common/layout.tcl,$(SLICE_LAYOUT_VERSION))

$(ECO_SLICE)/$(SLICE_TOP).lef: $(ECO_SLICE)/9_abstract.inputs
	$(call eco_slice_stage,flow/slice/abstract.tcl,$(ECO_SLICE)/9_abstract.log)

define eco_slice_view
$(ECO_SLICE)/9_view_$(1).inputs: $(ECO_SLICE)/final.def eco-force
	$$(call eco_inputs,$$@,$(ECO_SLICE)/7_route.odb $(ECO_SLICE)/final.spef $(SLICE_SDC) flow/slice/timing_view.tcl $(SLICE_COMMON) flow/common/layout.tcl,$$(SLICE_LAYOUT_VERSION))

$(ECO_SLICE)/$(SLICE_TOP)_$(1).lib: $(ECO_SLICE)/9_view_$(1).inputs
	$$(call eco_slice_stage,flow/slice/timing_view.tcl,$(ECO_SLICE)/9_view_$(1).log,CORNER=$(1))
endef
$(foreach corner,$(SLICE_CORNERS),$(eval $(call eco_slice_view,$(corner))))

eco-slice-views: $(ECO_SLICE_VIEWS)

$(ECO_SLICE)/9_gds.inputs: $(ECO_SLICE)/final.def eco-force
	$(call eco_inputs,$@,$< flow/common/merge_gds.py $(SLICE_COMMON),$(shell $(KLAYOUT_PYTHON) -c 'import klayout.db as k; print(k.__version__)'))

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/9_gds.inputs
	@echo "eco slice: flow/common/merge_gds.py -> $(ECO_SLICE)/9_gds.log"
	@$(KLAYOUT_PYTHON) flow/common/merge_gds.py --design $(SLICE_TOP) --def $(ECO_SLICE)/final.def --out $@ \
	  > $(ECO_SLICE)/9_gds.log 2>&1 || { tail -20 $(ECO_SLICE)/9_gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_SLICE)/9_gds.log

eco-slice-gds: $(ECO_SLICE)/final.gds

# shapes changed per layer against the base; the components and supplies must be the base's
eco-layers-slice: $(ECO_SLICE)/final.def
	python3 scripts/eco_layers.py --base $(SLICE_BUILD)/final.def --eco $< --lef $(TECH_LEF) \
	  --out $(ECO_SLICE)/layers.rpt

# top: synthesis of the patched RTL around the ECO's slice view, as mk/top.mk runs it
$(ECO_TOP_SYN)/synth.inputs: $(ECO_SRC_DONE) $(ECO_SLICE)/$(SLICE_TOP)_ss.lib eco-force
	$(call eco_file_list,$(ECO_TOP_DESIGN),$(ECO_TOP_SYN))
	$(call eco_inputs,$@,$$(cat $(ECO_TOP_SYN)/files.f) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) $(TOP_COMMON) views/apg_pll_ss.lib $(ECO_SLICE)/$(SLICE_TOP)_ss.lib,$(SYNTH_VERSION))

$(ECO_TOP_SYN)/synth.v: $(ECO_TOP_SYN)/synth.inputs
	@echo "eco: top synthesis -> $(ECO_TOP_SYN)/synth.log"
	@$(SYNTH_TOOL) $(TOP_SYNTH_SCRIPT) top $(TOP) files $(ECO_TOP_SYN)/files.f sdc $(TOP_SDC) \
	  out $(ECO_TOP_SYN) threads $(ECO_THREADS) pll_lib views/apg_pll_ss.lib \
	  slice_lib $(ECO_SLICE)/$(SLICE_TOP)_ss.lib > $(ECO_TOP_SYN)/synth.log 2>&1 \
	  || { tail -30 $(ECO_TOP_SYN)/synth.log; exit 1; }
	@cp $(TOP_SDC) $(ECO_TOP_SYN)/synth.sdc
	@cat $(ECO_TOP_SYN)/cells.rpt

eco-syn-top: $(ECO_TOP_SYN)/synth.v

# top: the patch; the slices' scan inputs and outputs are the base's scan chains, which synthesis leaves open
ECO_TOP_IGNORE := 'out:scan_out*' 'macro:*/scan_in*'

$(ECO_TOP)/slacks.inputs: $(TOP_BUILD)/final.def $(ECO_TOP_VIEWS) eco-force
	$(call eco_inputs,$@,$(TOP_BUILD)/8_eco.odb $(TOP_BUILD)/8_eco.spef $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC) flow/eco/slacks.tcl $(TOP_COMMON) flow/top/session.tcl $(TOP_PLL_VIEWS) $(ECO_TOP_VIEWS),$(LAYOUT_VERSION))

$(ECO_TOP)/base_slacks.tsv: $(ECO_TOP)/slacks.inputs
	@echo "eco top: flow/eco/slacks.tcl -> $(ECO_TOP)/slacks.log"
	@env $(ECO_TOP_ENV) LEVEL=top BASE_DIR=$(TOP_BUILD) OUT=$@ $(LAYOUT_TOOL) -exit flow/eco/slacks.tcl \
	  > $(ECO_TOP)/slacks.log 2>&1 || { tail -20 $(ECO_TOP)/slacks.log; exit 1; }

$(ECO_TOP)/patch.inputs: $(ECO_TOP_SYN)/synth.v $(TOP_BUILD)/final.def $(ECO_TOP)/base_slacks.tsv eco-force
	$(call eco_inputs,$@,$< $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/spares.tsv $(ECO_TOP)/base_slacks.tsv $(ECO_PATCH_SCRIPTS),$(ECO_TOP_IGNORE))

$(ECO_TOP)/patch/edits.tcl: $(ECO_TOP)/patch.inputs
	@echo "eco: top patch -> $(ECO_TOP)/patch.log"
	@python3 scripts/eco_patch.py --base $(TOP_BUILD)/final.v --new $(ECO_TOP_SYN)/synth.v --top $(TOP) \
	  --spares $(TOP_BUILD)/spares.tsv --def $(TOP_BUILD)/final.def --hold scan_en=0 \
	  $(addprefix --ignore ,$(ECO_TOP_IGNORE)) --slacks $(ECO_TOP)/base_slacks.tsv --out $(ECO_TOP)/patch > $(ECO_TOP)/patch.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/patch.log; exit 1; }
	@tail -1 $(ECO_TOP)/patch.log

eco-patch-top: $(ECO_TOP)/patch/edits.tcl

# top: the edits on the base top's routed database (after its own ECO stage), timed with the ECO's slice views
ECO_TOP_ENV = DESIGN=$(TOP) BUILD_DIR=$(ECO_TOP) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) CAPTURE_SDC_FILE=$(TOP_CAPTURE_SDC) \
  SLICE_DIR=$(ECO_SLICE) THREADS=$(ECO_THREADS)

$(ECO_TOP)/8_eco.inputs: $(ECO_TOP)/patch/edits.tcl $(ECO_TOP_VIEWS) eco-force
	$(call eco_inputs,$@,$(TOP_BUILD)/8_eco.odb $(TOP_BUILD)/8_eco.spef $< $(ECO_TOP)/patch/points.tcl \
	  $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC) flow/eco/top_eco.tcl $(ECO_COMMON) $(TOP_COMMON) flow/top/session.tcl \
	  flow/top/report.tcl $(TOP_PLL_VIEWS) $(ECO_TOP_VIEWS),$(LAYOUT_VERSION))

$(ECO_TOP)/8_eco.odb: $(ECO_TOP)/8_eco.inputs
	@mkdir -p $(ECO_TOP)
	@echo "eco top: flow/eco/top_eco.tcl -> $(ECO_TOP)/8_eco.log"
	@env $(ECO_TOP_ENV) BASE_DIR=$(TOP_BUILD) EDITS=$(ECO_TOP)/patch/edits.tcl POINTS=$(ECO_TOP)/patch/points.tcl \
	  $(LAYOUT_TOOL) -exit flow/eco/top_eco.tcl > $(ECO_TOP)/8_eco.log 2>&1 || { tail -30 $(ECO_TOP)/8_eco.log; exit 1; }

# the layout, netlist and parasitics under the names that sign-off reads, as mk/top.mk copies them
$(ECO_TOP)/final.def: $(ECO_TOP)/8_eco.odb
	cp $(ECO_TOP)/8_eco.def $@
	cp $(ECO_TOP)/8_eco.v $(ECO_TOP)/final.v
	cp $(ECO_TOP)/8_eco.spef $(ECO_TOP)/final.spef

eco-top-route: $(ECO_TOP)/final.def
	@cat $(ECO_TOP)/patch/cones.txt | head -20
	@head -8 $(ECO_TOP)/8_eco.eco.rpt

# top GDS with the ECO's slice GDS and abstract
$(ECO_TOP)/9_gds.inputs: $(ECO_TOP)/final.def $(ECO_SLICE)/final.gds eco-force
	$(call eco_inputs,$@,$< $(ECO_SLICE)/final.gds $(ECO_SLICE)/$(SLICE_TOP).lef views/apg_pll.lef flow/top/merge_gds.py flow/common/merge_gds.py $(TOP_COMMON),$(shell $(KLAYOUT_PYTHON) -c 'import klayout.db as k; print(k.__version__)'))

$(ECO_TOP)/final.gds: $(ECO_TOP)/9_gds.inputs
	@echo "eco top: flow/top/merge_gds.py -> $(ECO_TOP)/9_gds.log"
	@$(KLAYOUT_PYTHON) flow/top/merge_gds.py --design $(TOP) --def $(ECO_TOP)/final.def --out $@ \
	  --lef views/apg_pll.lef --lef $(ECO_SLICE)/$(SLICE_TOP).lef --block $(SLICE_TOP)=$(ECO_SLICE)/final.gds \
	  --black-box apg_pll > $(ECO_TOP)/9_gds.log 2>&1 || { tail -20 $(ECO_TOP)/9_gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_TOP)/9_gds.log

eco-top-gds: $(ECO_TOP)/final.gds

eco-layers-top: $(ECO_TOP)/final.def
	python3 scripts/eco_layers.py --base $(TOP_BUILD)/final.def --eco $< --lef $(TECH_LEF) \
	  --out $(ECO_TOP)/layers.rpt

eco-top-layout: eco-top-route eco-top-gds eco-layers-top

# both levels: the slice to its views and GDS, then the top
eco: eco-slice eco-slice-views eco-slice-gds eco-layers-slice eco-top-layout

# sign-off of the ECO at each level, the slice first, as make signoff judges the base
.PHONY: signoff-slice-eco signoff-top-eco
signoff-slice-eco: eco-slice eco-slice-views eco-slice-gds eco-layers-slice
	$(SIGNOFF) run signoff/apg_slice_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/apg_slice_eco

signoff-top-eco: eco-top-layout
	$(SIGNOFF) run signoff/evora_apg_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/evora_apg_eco

eco-force:

# the spare and scan chain checks on the ECO's layouts, with the spares that the patch took
.PHONY: eco-checks-slice eco-checks-top
eco-checks-slice: $(ECO_SLICE)/final.def
	python3 scripts/spares_check.py --plan flow/slice/spares_plan.txt --def $< --netlist $(ECO_SLICE)/final.v \
	  --top $(SLICE_TOP) --table $(SLICE_BUILD)/spares.tsv --clock-root pclk --used $(ECO_SLICE)/patch/spares_used.txt \
	  | tee $(ECO_SLICE)/spares_check.log
	python3 scripts/scan_chains.py --netlist $(ECO_SLICE)/final.v --chains $(SLICE_CHAINS) --top $(SLICE_TOP) \
	  --chains-expected 4 --spares flow/slice/spares_plan.txt --spares-used $(ECO_SLICE)/patch/spares_used.txt \
	  | tee $(ECO_SLICE)/scan_check.log

eco-checks-top: $(ECO_TOP)/final.def
	python3 scripts/spares_check.py --plan flow/top/spares_plan.txt --def $< --netlist $(ECO_TOP)/final.v \
	  --top $(TOP) --table $(TOP_BUILD)/spares.tsv --used $(ECO_TOP)/patch/spares_used.txt \
	  | tee $(ECO_TOP)/spares_check.log
