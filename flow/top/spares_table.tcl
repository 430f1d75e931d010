# Tables of the spare cells of the routed top, after its ECO stage

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/../common/spares.tcl
read_top_views
read_db $build_dir/8_eco.odb
spares_write_tables [spares_read_plan [file dirname [info script]]/spares_plan.txt] $build_dir
