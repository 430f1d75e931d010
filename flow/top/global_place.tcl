# Global placement of the spine, timing driven, with the scan cells still unstitched

source [file dirname [info script]]/session.tcl
load_top_checkpoint 2_scan_swap

# the top's buffers beside the slice pins, at sites fixed by rule
source [file dirname [info script]]/pin_buffers.tcl

# The spine holds a few thousand cells in a long strip, so they are packed
# close (density 0.6) to keep the wires between register stages short; the
# regions of the floorplan hold each column's registers under its slices.
global_placement -timing_driven -density 0.60

save_top_checkpoint 3_global_place
