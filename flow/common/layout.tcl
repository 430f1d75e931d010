# Session set-up shared by the layout stages

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set_thread_count $::env(THREADS)

# libraries and corners
# Setup is judged at the slow corner; hold repair looks at both.
proc read_views {} {
  global tech_lef cell_lefs macro_lefs macro_libs dont_use_cells
  read_lef -tech $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat [cell_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $dont_use_cells
}

# wires
# The kit's clock wire figure is a mean over layers; the clock tree is routed
# on M4 to M6, so it is estimated on M5.
proc set_wire_values {} {
  global rc_file
  source $rc_file
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M6 -clock M4-M6
}

# start the floorplan from the netlist; wire values follow the tracks
proc load_netlist {netlist} {
  global design sdc_file
  read_views
  read_verilog $netlist
  link_design $design
  read_constraints 0
}

# start a stage from an earlier checkpoint
# Once the tree is built the constraints take port delays from the clock's
# mean arrival at the registers, and clocks are propagated.
proc load_checkpoint {stage {tree_built 0}} {
  global build_dir
  read_views
  read_db $build_dir/$stage.odb
  read_constraints $tree_built
  set_wire_values
  set_cell_spacing
}

# One free site east of each cell eases pin access; the rows beside the
# SRAMs are less than half full, so the space is there.
proc set_cell_spacing {} {
  set_placement_padding -global -right 1
}

# The functional constraints hold scan_en at 0, which leaves the scan inputs
# untimed. The flow frees it, so that hold repair covers the chains as well.
proc read_constraints {tree_built} {
  global sdc_file
  set ::clock_tree_built $tree_built
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# checkpoint: odb for the next stage, DEF and netlist for sign-off and pictures
# Cells made by the scan scripts and the repairs get their supply pins from
# the grid's connection rules here.
proc save_checkpoint {stage} {
  global build_dir
  global_connect
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
}

# instances of a master whose names match a pattern, sorted by name
proc find_insts {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set result {}
  foreach pair [lsort -index 0 -dictionary $found] {
    lappend result [lindex $pair 1]
  }
  return $result
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
