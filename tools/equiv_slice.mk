# Equivalence of the final slice netlist (scan stitched) with the RTL, by eqcheck

.PHONY: equiv-slice
SLICE_EQUIV := build/equiv/$(SLICE_TOP)
# The reference reads the kit's cells too, for any kit cell that the RTL
# instantiates (a clock buffer or mux), and the SRAMs after them.
SLICE_REF_LIBS = $(shell printf 'source flow/common/platform.tcl\nputs "[cell_libs slow] $$macro_libs"\n' | tclsh)

# The scan outputs exist only in the layout, so they come off both sides.
# eqcheck refuses a path through the build link, so it runs in the real
# folder, and only its exit 0 is a pass.
equiv-slice: $(SLICE_BUILD)/final.def $(SLICE_SYN)/synth.v
	@rm -rf $(SLICE_EQUIV)
	@mkdir -p $(SLICE_EQUIV)/in
	@echo "slice: equivalence -> $(SLICE_EQUIV)/eqcheck.out"
	@$(SYNTH_TOOL) ref --top $(SLICE_TOP) $(addprefix --lib ,$(SLICE_REF_LIBS)) --remove-port scan_out \
	  -o $(SLICE_EQUIV)/in/ref.v --findings $(SLICE_EQUIV)/in/ref.findings $(SLICE_RTL) \
	  > $(SLICE_EQUIV)/ref.log 2>&1 || { tail -20 $(SLICE_EQUIV)/ref.log; exit 1; }
	@python3 tools/drop_ports.py $(SLICE_BUILD)/final.v $(SLICE_EQUIV)/in/net.v $(SLICE_TOP) scan_out
	@cp -r $(SLICE_SYN)/stages $(SLICE_SYN)/hints $(SLICE_EQUIV)/in/
	@tclsh tools/eqcheck_job.tcl $(SLICE_TOP) $(SLICE_THREADS) pclk > $(SLICE_EQUIV)/job.yaml
	@cd "$$(realpath $(SLICE_EQUIV))" && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.out | sed 's/^.*\[eqcheck\] //'; \
	  if [ $$status -ne 0 ]; then echo "FAIL equivalence: exit $$status, see $(SLICE_EQUIV)/eqcheck.out"; exit 1; fi
