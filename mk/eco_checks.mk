# Own checks of the ECO's layouts (included by the top Makefile after mk/eco.mk)
#
# make own-checks-eco runs every check of make own-checks on the ECO's
# layouts, netlists and sign-off runs: the same scripts with the same
# arguments, the recipes of mk/checks.mk by their macros, and the others as in
# mk/slice.mk, mk/top.mk, mk/gatesim.mk and tools/equiv_*.mk. Each target
# depends only on the ECO's files, which mk/eco.mk makes; no base folder
# variable is overridden, so that no base stage is ever pointed at build/eco.
# Every output goes under build/eco/checks. The ECO keeps the base's cells,
# clock tree and scan chains, so the chain order, the top's spare table and
# the top's grid record are the base's files that the ECO was made from.

ECO_CHECKS := $(ECO_BUILD)/checks
ECO_CHECKS_SLICE := $(ECO_CHECKS)/slice
ECO_CHECKS_TOP := $(ECO_CHECKS)/top
ECO_SLICE_USED := $(ECO_SLICE)/patch/spares_used.txt
ECO_TOP_USED := $(ECO_TOP)/patch/spares_used.txt
ECO_SLICE_CHAINS := $(SLICE_BUILD)/scan_chains.txt
ECO_TOP_CHAINS := $(TOP_BUILD)/scan_chains.txt
ECO_SLICE_MODELS := $(addprefix $(ECO_SRC)/,$(SLICE_MODELS))
ECO_TOP_MODELS := $(addprefix $(ECO_SRC)/,$(TOP_MODELS))

# sign-off runs of the ECO that the IR and load-table checks read
ECO_IR_TOP_IR ?= build/signoff/evora_apg_eco/ir
ECO_IR_SLICE_IR ?= build/signoff/apg_slice_eco/ir
ECO_LIMITS := signoff/apg_slice_eco.limits.toml signoff/evora_apg_eco.limits.toml
# the ECO keeps the base top's grid, whose floorplan stage recorded its script
ECO_IR_ENV := GRID_INPUTS=$(TOP_BUILD)/1_floorplan.inputs SLICE_LIMITS=$(word 1,$(ECO_LIMITS)) \
  TOP_LIMITS=$(word 2,$(ECO_LIMITS))

# the netlists that the ECO's equivalence and reset runs read (a test points them at a bad one)
ECO_SLICE_NETLIST ?= $(ECO_SLICE)/final.v
ECO_TOP_NETLIST ?= $(ECO_TOP)/final.v
ECO_EQUIV_SLICE := $(ECO_CHECKS)/equiv/$(SLICE_TOP)
ECO_EQUIV_TOP := $(ECO_CHECKS)/equiv/$(TOP)

OWN_CHECKS_ECO := checks-slice-eco scan-sim-slice-eco equiv-slice-eco reset-sim-slice-eco equiv-top-eco \
  reset-sim-top-eco channels-top-eco vt-top-eco spares-check-top-eco clock-flat-eco ir-flat-eco ir-flat-ss-eco \
  load-table-check-eco budgets-eco scan-sim-top-eco
CHECKS_SLICE_ECO := scan-check-slice-eco vt-slice-eco utilization-slice-eco floorplan-check-slice-eco \
  drc-deck-slice-eco spares-check-slice-eco

.PHONY: own-checks-eco $(OWN_CHECKS_ECO) $(CHECKS_SLICE_ECO)

# slice: chains, SLVT share, utilization, floorplan targets, DRC deck, spares
# A spare register that the ECO took stays off the chains, its SE and SI tied low.
scan-check-slice-eco: $(ECO_SLICE)/final.def
	@mkdir -p $(ECO_CHECKS_SLICE)
	python3 scripts/scan_chains.py --netlist $(ECO_SLICE)/final.v --chains $(ECO_SLICE_CHAINS) --top $(SLICE_TOP) \
	  --chains-expected 4 --spares flow/slice/spares_plan.txt --spares-used $(ECO_SLICE_USED) \
	  | tee $(ECO_CHECKS_SLICE)/scan_check.log

vt-slice-eco: $(ECO_SLICE)/final.def
	@mkdir -p $(ECO_CHECKS_SLICE)
	python3 scripts/vt_share.py --def $< --limit 25 | tee $(ECO_CHECKS_SLICE)/vt_share.log

utilization-slice-eco: $(ECO_SLICE)/final.def
	@mkdir -p $(ECO_CHECKS_SLICE)
	python3 scripts/utilization.py --def $< --target 62 --pending signoff/pending | tee $(ECO_CHECKS_SLICE)/utilization.log

# The ECO has no placement of its own: its cells are the base's, where they
# were placed (sign-off's frozen check), so the placed targets are read from
# the ECO's final layout too.
floorplan-check-slice-eco: $(ECO_SLICE)/final.def
	@mkdir -p $(ECO_CHECKS_SLICE)
	python3 scripts/floorplan_check.py --placed $< --routed $< --chains $(ECO_SLICE_CHAINS) \
	  --chains-expected 4 --utilization 62 --keepout $(SLICE_HALO) --top-edge 'phy_*' --centre pclk \
	  --top-layer M6 --supply-layer M6 --spares flow/slice/spares_plan.txt | tee $(ECO_CHECKS_SLICE)/floorplan_check.log

drc-deck-slice-eco: $(ECO_SLICE)/final.gds
	@mkdir -p $(ECO_CHECKS_SLICE)
	python3 scripts/drc_deck.py --gds $< --out $(ECO_CHECKS_SLICE)/drc_deck --only-checked --rule M4.W.3 \
	  --threads 2 $(addprefix --lef ,$(SLICE_MACRO_LEFS)) > $(ECO_CHECKS_SLICE)/drc_deck.log 2>&1; \
	  status=$$?; cat $(ECO_CHECKS_SLICE)/drc_deck.log; exit $$status

spares-check-slice-eco: $(ECO_SLICE)/final.def
	@mkdir -p $(ECO_CHECKS_SLICE)
	python3 scripts/spares_check.py --plan flow/slice/spares_plan.txt --def $< --netlist $(ECO_SLICE)/final.v \
	  --top $(SLICE_TOP) --table $(ECO_SLICE)/spares.tsv --clock-root pclk --used $(ECO_SLICE_USED) \
	  | tee $(ECO_CHECKS_SLICE)/spares_check.log

# every one runs when one fails
checks-slice-eco:
	@status=0; for step in $(CHECKS_SLICE_ECO); do \
	  $(MAKE) --no-print-directory $$step || { echo "make checks-slice-eco: $$step failed"; status=1; }; done; exit $$status

# slice: scan shift, as scan-sim-slice
scan-sim-slice-eco: $(ECO_SLICE)/final.def $(ECO_SRC_DONE)
	@mkdir -p $(ECO_CHECKS_SLICE)
	python3 scripts/scan_shift.py --netlist $(ECO_SLICE)/final.v --chains $(ECO_SLICE_CHAINS) --top $(SLICE_TOP) \
	  --clock pclk --hold test_mode=1 --hold scan_en=1 --hold rst_n=1 --hold ctl_phy_idle=1 \
	  --idle '$(SLICE_IDLE_HIGH)=1' --idle '$(SLICE_IDLE_LOW)=0' $(addprefix --model ,$(ECO_SLICE_MODELS)) \
	  --out $(ECO_CHECKS_SLICE)/scan_sim --threads $(ECO_THREADS) > $(ECO_CHECKS_SLICE)/scan_sim.log 2>&1; \
	  status=$$?; cat $(ECO_CHECKS_SLICE)/scan_sim.log; exit $$status

# equivalence of the final netlists with the patched RTL, as equiv-slice and
# equiv-top: the reference is the file list that the patched synthesis read,
# and the hints are that synthesis's. Only eqcheck's exit 0 passes.
equiv-slice-eco: $(ECO_SLICE)/final.def $(ECO_SLICE_SYN)/synth.v
	@rm -rf $(ECO_EQUIV_SLICE)
	@mkdir -p $(ECO_EQUIV_SLICE)/in
	@echo "eco slice: equivalence of $(ECO_SLICE_NETLIST) with the patched RTL -> $(ECO_EQUIV_SLICE)/eqcheck.out"
	@start=$$(date +%s); files=$$(cat $(ECO_SLICE_SYN)/files.f) && test -n "$$files" \
	  || { echo "FAIL equivalence: no file list $(ECO_SLICE_SYN)/files.f"; exit 1; }; \
	  $(SYNTH_TOOL) ref --top $(SLICE_TOP) $(addprefix --lib ,$(SLICE_REF_LIBS)) --remove-port scan_out \
	  -o $(ECO_EQUIV_SLICE)/in/ref.v --findings $(ECO_EQUIV_SLICE)/in/ref.findings $$files \
	  > $(ECO_EQUIV_SLICE)/ref.log 2>&1 || { tail -20 $(ECO_EQUIV_SLICE)/ref.log; echo "FAIL equivalence: no reference"; exit 1; }; \
	  python3 tools/drop_ports.py $(ECO_SLICE_NETLIST) $(ECO_EQUIV_SLICE)/in/net.v $(SLICE_TOP) scan_out || exit 1; \
	  cp -r $(ECO_SLICE_SYN)/stages $(ECO_SLICE_SYN)/hints $(ECO_EQUIV_SLICE)/in/ || exit 1; \
	  tclsh tools/eqcheck_job.tcl $(SLICE_TOP) $(ECO_THREADS) pclk > $(ECO_EQUIV_SLICE)/job.yaml || exit 1; \
	  cd "$$(realpath $(ECO_EQUIV_SLICE))" && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.out | sed 's/^.*\[eqcheck\] //'; \
	  echo "equivalence took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then echo "FAIL equivalence: exit $$status, see $(ECO_EQUIV_SLICE)/eqcheck.out"; exit 1; fi

ECO_EQUIV_TOP_LIBS = $(shell printf 'source flow/common/platform.tcl\nputs "[cell_libs slow] $$macro_libs"\n' | tclsh) \
  views/apg_pll_ss.lib $(ECO_SLICE)/$(SLICE_TOP)_ss.lib

equiv-top-eco: $(ECO_TOP)/final.def $(ECO_TOP_SYN)/synth.v $(ECO_SLICE)/$(SLICE_TOP)_ss.lib
	@rm -rf $(ECO_EQUIV_TOP)
	@mkdir -p $(ECO_EQUIV_TOP)/in
	@echo "eco top: equivalence of $(ECO_TOP_NETLIST) with the patched RTL -> $(ECO_EQUIV_TOP)/eqcheck.out"
	@start=$$(date +%s); files=$$(cat $(ECO_TOP_SYN)/files.f) && test -n "$$files" \
	  || { echo "FAIL equivalence: no file list $(ECO_TOP_SYN)/files.f"; exit 1; }; \
	  $(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(ECO_EQUIV_TOP_LIBS)) --blackbox apg_slice --remove-port scan_out \
	  -o $(ECO_EQUIV_TOP)/in/ref.v --findings $(ECO_EQUIV_TOP)/in/ref.findings $$files \
	  > $(ECO_EQUIV_TOP)/ref.log 2>&1 || { tail -20 $(ECO_EQUIV_TOP)/ref.log; echo "FAIL equivalence: no reference"; exit 1; }; \
	  python3 tools/drop_ports.py $(ECO_TOP_NETLIST) $(ECO_EQUIV_TOP)/in/net.v $(TOP) scan_out || exit 1; \
	  cp -r $(ECO_TOP_SYN)/stages $(ECO_TOP_SYN)/hints $(ECO_EQUIV_TOP)/in/ || exit 1; \
	  tclsh tools/eqcheck_job.tcl $(TOP) $(ECO_THREADS) $(TOP_EQUIV_CLOCKS) \
	    $(addprefix --lib ,views/apg_pll_ss.lib $(ECO_SLICE)/$(SLICE_TOP)_ss.lib) > $(ECO_EQUIV_TOP)/job.yaml || exit 1; \
	  cd "$$(realpath $(ECO_EQUIV_TOP))" && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.out | sed 's/^.*\[eqcheck\] //'; \
	  echo "equivalence took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then echo "FAIL equivalence: exit $$status, see $(ECO_EQUIV_TOP)/eqcheck.out"; exit 1; fi

# four-state reset runs of the patched benches on the ECO's netlists
reset-sim-slice-eco: $(ECO_SLICE)/final.def $(ECO_SRC_DONE)
	@env RESET_SIM_SRC=$(ECO_SRC) TB_VECTORS=$(ECO_VECTORS) \
	  bash tools/gate_reset_sim.sh slice $(ECO_CHECKS)/gatesim/slice $(ECO_SLICE_NETLIST)

reset-sim-top-eco: $(ECO_TOP)/final.def $(ECO_SLICE)/final.def $(ECO_SRC_DONE)
	@env RESET_SIM_SRC=$(ECO_SRC) TB_VECTORS=$(ECO_VECTORS) \
	  bash tools/gate_reset_sim.sh top $(ECO_CHECKS)/gatesim/top $(ECO_TOP_NETLIST) $(ECO_SLICE_NETLIST)

# top: channels, SLVT share, spares
channels-top-eco: $(ECO_TOP)/final.def $(ECO_SLICE)/$(SLICE_TOP).lef
	$(call channels_check,$(ECO_TOP),$(ECO_SLICE),$(ECO_CHECKS))

vt-top-eco: $(ECO_TOP)/final.def
	$(call vt_top_check,$(ECO_TOP),$(ECO_CHECKS))

# The top's ECO writes no spare table of its own; the base's is the one the patch read.
spares-check-top-eco: $(ECO_TOP)/final.def
	@mkdir -p $(ECO_CHECKS_TOP)
	python3 scripts/spares_check.py --plan flow/top/spares_plan.txt --def $< --netlist $(ECO_TOP)/final.v \
	  --top $(TOP) --table $(TOP_BUILD)/spares.tsv --used $(ECO_TOP_USED) | tee $(ECO_CHECKS_TOP)/spares_check.log

# flat timing and clock of the ECO's top and slice, one mode and corner a run
CLOCK_FLAT_ECO_RUNS := $(foreach corner,ss ff,$(foreach mode,$(TIMING_MODES),clock-flat-$(mode)-$(corner)-eco))
.PHONY: $(CLOCK_FLAT_ECO_RUNS) clock-flat-ss-eco clock-flat-ff-eco

$(CLOCK_FLAT_ECO_RUNS): clock-flat-%-eco: $(ECO_TOP)/final.def $(ECO_SLICE)/final.def
	$(call clock_flat_run,$*,$(ECO_TOP),$(ECO_SLICE),$(ECO_CHECKS))

clock-flat-ss-eco clock-flat-ff-eco: clock-flat-%-eco:
	@status=0; for mode in $(TIMING_MODES); do $(MAKE) --no-print-directory clock-flat-$$mode-$*-eco || status=1; done; exit $$status

clock-flat-eco:
	@status=0; for corner in ss ff; do $(MAKE) --no-print-directory clock-flat-$$corner-eco || status=1; done; exit $$status

# flat IR at the typical and the slow corner, from the ECO's sign-off runs, with the split
ir-flat-eco: $(ECO_TOP)/8_eco.odb $(ECO_SLICE)/final.def
	$(call ir_flat_check,$(ECO_TOP),$(ECO_SLICE),$(ECO_CHECKS),$(ECO_IR_TOP_IR),$(ECO_IR_SLICE_IR),$(ECO_IR_ENV))

ir-flat-ss-eco: $(ECO_TOP)/8_eco.odb $(ECO_SLICE)/final.def
	$(call ir_flat_ss_check,$(ECO_TOP),$(ECO_SLICE),$(ECO_CHECKS),$(ECO_IR_TOP_IR),$(ECO_IR_SLICE_IR),$(ECO_IR_ENV))

# the specification's memory and PLL load table against the ECO's sign-off runs
load-table-check-eco:
	python3 scripts/macro_load_table.py --check --limits $(ECO_LIMITS) \
	  $(patsubst %/ir,%,$(ECO_IR_SLICE_IR)) $(patsubst %/ir,%,$(ECO_IR_TOP_IR))

# partition budgets on the ECO's layouts; every run goes on when one fails
ECO_BUDGET_BUILD := $(ECO_CHECKS)/budgets
BUDGET_ECO_RUNS := $(foreach corner,ss ff,$(foreach mode,$(TIMING_MODES),budgets-$(mode)-$(corner)-eco))
.PHONY: budgets-sdc-eco $(BUDGET_ECO_RUNS)

budgets-sdc-eco: $(ECO_SLICE)/final.def
	$(call budgets_sdc_check,$(ECO_SLICE))

$(BUDGET_ECO_RUNS): budgets-%-eco: $(ECO_TOP)/final.def $(ECO_SLICE)/final.def
	$(call budgets_run,$*,$(ECO_TOP),$(ECO_SLICE),$(ECO_BUDGET_BUILD))

budgets-eco:
	@mkdir -p $(ECO_BUDGET_BUILD); status=0; \
	  { git rev-parse --short HEAD; git status --porcelain --untracked-files=no | wc -l; } > $(ECO_BUDGET_BUILD)/commit.txt; \
	  $(MAKE) --no-print-directory budgets-sdc-eco || status=1; \
	  for run in $(BUDGET_ECO_RUNS); do $(MAKE) --no-print-directory $$run || status=1; done; exit $$status

# top: scan shift through every chain, the slices' through the ECO's slice netlist
scan-sim-top-eco: $(ECO_TOP)/final.def $(ECO_SLICE)/final.def $(ECO_SRC_DONE)
	@mkdir -p $(ECO_CHECKS_TOP)
	@python3 scripts/scan_shift.py --netlist $(ECO_TOP)/final.v --chains $(ECO_TOP_CHAINS) --top $(TOP) \
	  --block $(SLICE_TOP):$(ECO_SLICE)/final.v:$(ECO_SLICE_CHAINS) \
	  --clock tclk --hold test_mode=1 --hold scan_en=1 --hold rst_n=1 --pulse rst_n=0:4 \
	  --idle '$(PHY_IDLE_HIGH)=1' --idle '$(PHY_IDLE_LOW)=0' $(addprefix --model ,$(ECO_TOP_MODELS)) \
	  --out $(ECO_CHECKS_TOP)/scan_sim --threads $(ECO_THREADS) > $(ECO_CHECKS_TOP)/scan_sim.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|idle|scan shift)' $(ECO_CHECKS_TOP)/scan_sim.log; echo "log: $(ECO_CHECKS_TOP)/scan_sim.log"; \
	  exit $$status

# Every own check of the ECO runs even when one before it fails; the target fails if any did.
own-checks-eco:
	@status=0; for step in $(OWN_CHECKS_ECO); do \
	  $(MAKE) --no-print-directory $$step || { echo "make own-checks-eco: $$step failed"; status=1; }; done; exit $$status
