# Equivalence of the final top netlist (routed, scan stitched) with the RTL, by eqcheck
#
# The slices are boxes: apg_slice is a cell of its slow timing view, as in the
# top's synthesis, and the PLL is a cell of its own view; both are compared at
# their pins. The clock muxes and the tclk path are kit cells in the RTL and in
# the netlist alike. Only eqcheck's exit 0 passes.

.PHONY: equiv-top
TOP_EQUIV ?= build/equiv/$(TOP)
TOP_EQUIV_CLOCKS := aclk refclk tclk
TOP_EQUIV_NETLIST ?= $(TOP_BUILD)/final.v
TOP_EQUIV_LIBS = $(shell printf 'source flow/common/platform.tcl\nputs "[cell_libs slow] $$macro_libs"\n' | tclsh) \
  views/apg_pll_ss.lib $(TOP_SLICE_DIR)/apg_slice_ss.lib

# The scan outputs exist only in the layout (the RTL ties the spine's to 0), so
# they come off both sides; scan-sim-top checks them. eqcheck refuses a path
# through the build link, so it runs in the real folder.
equiv-top: $(TOP_BUILD)/final.def $(TOP_SYN)/synth.v $(TOP_SLICE_DIR)/apg_slice_ss.lib
	@rm -rf $(TOP_EQUIV)
	@mkdir -p $(TOP_EQUIV)/in
	@echo "top: equivalence of $(TOP_EQUIV_NETLIST) -> $(TOP_EQUIV)/eqcheck.out"
	@start=$$(date +%s); \
	  $(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(TOP_EQUIV_LIBS)) --blackbox apg_slice --remove-port scan_out \
	  -o $(TOP_EQUIV)/in/ref.v --findings $(TOP_EQUIV)/in/ref.findings $(TOP_RTL) \
	  > $(TOP_EQUIV)/ref.log 2>&1 || { tail -20 $(TOP_EQUIV)/ref.log; echo "FAIL equivalence: no reference"; exit 1; }; \
	  python3 tools/drop_ports.py $(TOP_EQUIV_NETLIST) $(TOP_EQUIV)/in/net.v $(TOP) scan_out || exit 1; \
	  cp -r $(TOP_SYN)/stages $(TOP_SYN)/hints $(TOP_EQUIV)/in/ || exit 1; \
	  tclsh tools/eqcheck_job.tcl $(TOP) $(TOP_THREADS) $(TOP_EQUIV_CLOCKS) \
	    $(addprefix --lib ,views/apg_pll_ss.lib $(TOP_SLICE_DIR)/apg_slice_ss.lib) > $(TOP_EQUIV)/job.yaml || exit 1; \
	  cd "$$(realpath $(TOP_EQUIV))" && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.out | sed 's/^.*\[eqcheck\] //'; \
	  echo "equivalence took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then echo "FAIL equivalence: exit $$status, see $(TOP_EQUIV)/eqcheck.out"; exit 1; fi
