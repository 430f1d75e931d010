# Routing of the top, signals on M2 to M7: global route, repair, detailed route, fill, extraction

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/budget_bound.tcl
load_top_checkpoint 6_cts 1

# drivers that the repairs left short
# Setup repair can size up a cell and not its driver, which then breaks the
# slew limit on the routes (an OAI21xp5 into a CKINVDCx20 in one run). Each
# such driver takes the next larger cell of its family and Vt.
proc size_up_short_drivers {} {
  global dont_use_cells
  with_output_to_variable report {report_check_types -max_slew -violators}
  set sized {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {$cell_name in $sized || ![regexp {^(.+?)x(p?\d+f?)_ASAP7_75t_(\w+)$} $master -> family size vt]} continue
      set area [get_property [lindex [get_lib_cells */$master] 0] area]
      set best ""
      foreach candidate [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
        set candidate_name [get_name $candidate]
        set barred 0
        foreach pattern $dont_use_cells {
          if {[string match $pattern $candidate_name]} {
            set barred 1
          }
        }
        set candidate_area [get_property $candidate area]
        if {!$barred && $candidate_area > $area && ($best eq "" || $candidate_area < $best_area)} {
          set best $candidate_name
          set best_area $candidate_area
        }
      }
      if {$best ne ""} {
        replace_cell $cell $best
        lappend sized $cell_name
        puts "route: $cell_name $master -> $best, for the slew at $name"
      }
    }
  }
}

# global route and repair
# The constraints are read again on the routes' estimate, so that the port
# budgets count from the register nearest the mean arrival as routed, not
# as seen with no wires when the checkpoint was loaded. As after the tree,
# setup is repaired in functional mode and hold in all three modes, but hold
# keeps 25 ps in hand rather than 15: from the global routes to sign-off's
# extraction of the detailed ones, the hold of the fail link's ready input
# lost 18 ps in a trial. Electrical repair is not run again here: on the
# routes it also buffers the nets into the slices against switching
# neighbours, which no limit asks for, and took 10,000 buffers and 200 ps of
# slack in a trial.
# Hold repair raises only the ends that miss the 25 ps to it, and pads no end
# that already meets it: by default it also padded ends that met it narrowly,
# which put three delay cells on each fail link output that had 32 ps of hold
# before, took 110 ps of their setup, and left them 1 ps from setup in the
# flat timing of both levels.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/7_route.congestion.rpt
estimate_parasitics -global_routing
read_top_constraints 1
repair_timing -setup
read_test_constraints -global_routing
# hold padding within the PHY inputs' budget, as after the tree
budget_bound_apply
repair_timing -hold -hold_margin 25 -hold_missed_only
size_up_short_drivers
detailed_placement
check_placement
global_route -congestion_iterations 50

# detailed route
# Wires start on M2, as in the slice: the cells' M1 pins are reached through V1.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build_dir/7_route.drc.rpt -verbose 1

# fill
# Each gap takes fill of its neighbours' Vt, so that the implants join.
set fillers {}
foreach tag {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement

# extraction and timing
# The kit has one set of extraction rules; the SPEF is read into each corner
# by itself, as sign-off does, and the constraints are read again on it.
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_route.spef
foreach corner [concat {slow fast} $test_scenes] {
  read_spef -corner $corner $build_dir/7_route.spef
}
read_top_constraints 1
read_test_constraints
save_top_checkpoint 7_route
report_stage 7_route
report_test_modes $build_dir/7_route.rpt
report_clock_skew -digits 1 >> $build_dir/7_route.rpt
report_clock_latency -include_internal_latency -digits 1 > $build_dir/7_route.latency.rpt
