# Tool names, versions and scripts that hold their own commands

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM4_TOOL := poppy
EQUIV_TOOL := eqcheck
PICTURE_TOOL := openroad

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1)
LAYOUT_VERSION = $(shell $(LAYOUT_TOOL) -version 2>&1 | head -1)
