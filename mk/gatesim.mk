# Gate-level simulations of the final netlists: the top's scan shift, and four-state reset runs at both levels

.PHONY: scan-sim-top

# Idle levels of the PHY outputs (specification, idle vector): CE#, WE# and RE#
# high; CLE, ALE, WP#, the strobe and the DQ output enable low. The ports are
# found in the netlist by these patterns, at every slice.
PHY_IDLE_HIGH := phy_[ns][0-9]+_(ce_n|we_n|re_n)
PHY_IDLE_LOW := phy_[ns][0-9]+_(cle|ale|wp_n|strobe|dq_oe)
TOP_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_32x46.sv \
  tb/models/apg_pll.sv

# Scan shift at the top: every chain flushed from scan_in to scan_out on tclk,
# the spine's chains and the slices' chains through the eight slice netlists;
# rst_n low for the first 4 cycles, then released, and through the whole shift
# every PHY control pin and output enable of every slice at its idle level
# (design review, A5).
scan-sim-top: $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.def
	@mkdir -p $(TOP_BUILD)
	@python3 scripts/scan_shift.py --netlist $(TOP_BUILD)/final.v --chains $(TOP_BUILD)/scan_chains.txt --top $(TOP) \
	  --block $(SLICE_TOP):$(SLICE_BUILD)/final.v:$(SLICE_BUILD)/scan_chains.txt \
	  --clock tclk --hold test_mode=1 --hold scan_en=1 --hold rst_n=1 --pulse rst_n=0:4 \
	  --idle '$(PHY_IDLE_HIGH)=1' --idle '$(PHY_IDLE_LOW)=0' $(addprefix --model ,$(TOP_MODELS)) \
	  --out $(TOP_BUILD)/scan_sim --threads $(TOP_THREADS) > $(TOP_BUILD)/scan_sim.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|idle|scan shift)' $(TOP_BUILD)/scan_sim.log; echo "log: $(TOP_BUILD)/scan_sim.log"; exit $$status

# Four-state reset runs on the final netlists (design review, L1): each level's
# bench, its resets run, on the routed netlists with the kit's cell models and
# no timing, from X. The slice's bench drives the clamp input itself; the top's
# runs the eight slice netlists under the top's.
.PHONY: reset-sim-slice reset-sim-top
RESET_SIM_SLICE_NETLIST ?= $(SLICE_BUILD)/final.v
RESET_SIM_TOP_NETLIST ?= $(TOP_BUILD)/final.v
RESET_SIM_OUT ?= build/gatesim

reset-sim-slice: $(SLICE_BUILD)/final.def
	@bash tools/gate_reset_sim.sh slice $(RESET_SIM_OUT)/slice $(RESET_SIM_SLICE_NETLIST)

reset-sim-top: $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.def
	@bash tools/gate_reset_sim.sh top $(RESET_SIM_OUT)/top $(RESET_SIM_TOP_NETLIST) $(RESET_SIM_SLICE_NETLIST)
