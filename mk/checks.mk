# Top-level own checks: slice channels and flat pclk insertion and skew

CHECKS_BUILD := build/checks
CHECKS_THREADS ?= 4

.PHONY: channels-top clock-flat clock-flat-ss clock-flat-ff

channels-top: build/top/7_route.def build/slice/apg_slice.lef
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/channels.py --def build/top/7_route.def --lef build/slice/apg_slice.lef --limit 12 \
	  > $(CHECKS_BUILD)/channels.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/channels.log; exit $$status

# Both corners run even when the first fails.
clock-flat-ss clock-flat-ff: clock-flat-%: build/top/7_route.spef build/slice/final.spef
	@mkdir -p $(CHECKS_BUILD)
	@echo "clock-flat $*: scripts/clock_flat.tcl -> $(CHECKS_BUILD)/clock_flat_$*.log"
	@env CORNER=$* THREADS=$(CHECKS_THREADS) $(LAYOUT_TOOL) -exit scripts/clock_flat.tcl \
	  > $(CHECKS_BUILD)/clock_flat_$*.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)|insertion from' $(CHECKS_BUILD)/clock_flat_$*.log; exit $$status

clock-flat:
	@status=0; $(MAKE) --no-print-directory clock-flat-ss || status=1; \
	  $(MAKE) --no-print-directory clock-flat-ff || status=1; exit $$status
