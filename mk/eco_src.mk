# Patched sources of metal revision 1 and the function items of their sign-off (included by the top Makefile)

# The base's rtl/, tb/ and model/ stay as released. The revision's changes are
# patches that are applied, in this order, to a copy in build/eco/src, with
# the design descriptions that the copy's patches touch. Sign-off of the ECO
# reads its RTL, bench and model from there, through descriptions whose paths
# start at the repository's root.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_SRC_FILES := $(sort $(shell find rtl tb model designs tests/cases/model -type f -not -path '*/__pycache__/*' \
  -not -path '*/.pytest_cache/*') design.json)
ECO_SRC_DONE := $(ECO_SRC)/patched
ECO_VECTORS := $(ECO_SRC)/tb/vectors

# The copy is redone when the content of a source, a patch or the script
# changes, as for the layout stages: the .inputs file holds their hashes and
# is rewritten only when one differs.
$(ECO_SRC).inputs: eco-src-force
	@mkdir -p $(dir $@)
	@{ sha256sum $(ECO_SRC_FILES) $(ECO_PATCHES) scripts/copy_design.py mk/eco_src.mk; patch --version | head -1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every hunk must apply at its place with its whole context (no fuzz); a
# patch that doesn't leaves no done file behind, so the next call tries again.
$(ECO_SRC_DONE): $(ECO_SRC).inputs
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_SRC_FILES) $(ECO_SRC)/
	@for file in $(ECO_PATCHES); do \
	  echo "eco-src: $$file"; \
	  patch -s -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$file || exit 1; \
	done
	@python3 scripts/copy_design.py --copy $(ECO_SRC) --design designs/apg_slice.json \
	  --out $(ECO_SRC)/designs/apg_slice_eco.json --plusarg +vectors=$(ECO_VECTORS)
	@python3 scripts/copy_design.py --copy $(ECO_SRC) --design design.json \
	  --out $(ECO_SRC)/designs/evora_apg_eco.json --plusarg +vectors=$(ECO_VECTORS)
	@touch $@

.PHONY: eco-src eco-test fn-slice-eco fn-top-eco ci-eco eco-src-force
eco-src: $(ECO_SRC_DONE)

# the copy's model tests and both benches, as make test does for the base
eco-test: eco-src
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model/tests && bash tb/run.sh slice top

# sign-off items that need only the patched sources
fn-slice-eco: eco-src
	$(SIGNOFF) run signoff/apg_slice_eco.toml --only lock,design,bench,coverage,mutants -j $(FN_JOBS) --out $(SIGNOFF_OUT)/fn_slice_eco

fn-top-eco: eco-src
	$(SIGNOFF) run signoff/evora_apg_eco.toml --only lock,design,bench,coverage,mutants -j $(FN_JOBS) --out $(SIGNOFF_OUT)/fn_top_eco

# in CI; coverage and mutants of the ECO are judged by its whole sign-off runs
ci-eco: eco-src
	$(SIGNOFF) run signoff/apg_slice_eco.toml --only lock,design,bench -j $(FN_JOBS) --out $(SIGNOFF_OUT)/ci_slice_eco
	$(SIGNOFF) run signoff/evora_apg_eco.toml --only lock,design,bench -j $(FN_JOBS) --out $(SIGNOFF_OUT)/ci_top_eco

eco-src-force:
