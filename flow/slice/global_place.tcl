# Global placement, timing driven, with the scan cells still unstitched

source [file dirname [info script]]/../common/layout.tcl
load_checkpoint 2_scan_swap

# The free rows around the SRAM columns hold cells at about half density, so
# a target a little over that keeps each unit together without crowding.
global_placement -timing_driven -density 0.60

save_checkpoint 3_global_place
