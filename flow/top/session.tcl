# Session set-up of the top-level layout stages: kit views, the PLL and the slice's views

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set shift_sdc_file $::env(SHIFT_SDC_FILE)
set capture_sdc_file $::env(CAPTURE_SDC_FILE)
set slice_dir $::env(SLICE_DIR)
set_thread_count $::env(THREADS)

set project_dir [file normalize $flow_dir/..]
set pll_lef $project_dir/views/apg_pll.lef
set pll_libs [dict create slow $project_dir/views/apg_pll_ss.lib fast $project_dir/views/apg_pll_ff.lib]
set slice_lef $slice_dir/apg_slice.lef
set slice_libs [dict create slow $slice_dir/apg_slice_ss.lib fast $slice_dir/apg_slice_ff.lib]

# libraries and corners
# Setup is judged at the slow corner; hold repair looks at both.
proc corner_libs {corner} {
  global macro_libs pll_libs slice_libs
  return [concat [cell_libs $corner] $macro_libs [list [dict get $pll_libs $corner] [dict get $slice_libs $corner]]]
}

proc read_top_views {} {
  global tech_lef cell_lefs macro_lefs pll_lef slice_lef dont_use_cells
  read_lef -tech $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs [list $pll_lef $slice_lef]] {
    read_lef -library $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $dont_use_cells
}

# wires
# The clock trunk and its branches run on M4 to M7, so clock wires are
# estimated on M5 as in the slice. The kit gives M8 and M9 no resistance;
# the grid's drop analysis takes the extraction rules' figures.
proc set_top_wire_values {} {
  global rc_file
  source $rc_file
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# start the floorplan from the netlist
proc load_top_netlist {netlist} {
  read_top_views
  read_verilog $netlist
  link_design $::design
  read_top_constraints 0
}

# start a stage from an earlier checkpoint
# Once the tree is built, clocks are propagated and the port budgets follow
# the registers' mean clock arrival.
proc load_top_checkpoint {stage {tree_built 0}} {
  global build_dir
  read_top_views
  read_db $build_dir/$stage.odb
  read_top_constraints $tree_built
  set_top_wire_values
}

# constraints by mode
# The functional constraints are the mode of commands, at the two corners
# above.
proc read_top_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc -mode func $::sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# The functional constraints hold scan_en and test_mode at 0, so the chains
# and every path that tclk clocks through the two muxes are timed in the two
# test modes alone: scan shift (scan_en = 1) and stuck-at capture (scan_en =
# 0, each scan flop taking its D pin on the capture pulse). Once the tree is
# built, both are timed beside the functional mode, in scenes of their own at
# both corners, so that repairs cover them too. The scenes need parasitics of
# their own, and the modes' port budgets follow the registers' mean tclk
# arrival, so the wires are estimated (-placement or -global_routing) before
# their constraints are read, unless extracted ones have been read into
# every scene.
set test_modes [dict create shift $shift_sdc_file capture $capture_sdc_file]

proc read_test_constraints {{estimate ""}} {
  if {![info exists ::test_scenes]} {
    set ::test_scenes {}
    dict for {mode file} $::test_modes {
      set_mode $mode
      foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
        lappend ::test_scenes ${mode}_$corner
      }
    }
    set_mode func
  }
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
  set ::clock_tree_built 1
  dict for {mode file} $::test_modes {
    read_sdc -mode $mode $file
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# worst setup and hold slack of the test modes at each corner, added to a stage's report
proc report_test_modes {file} {
  set channel [open $file a]
  foreach scene $::test_scenes {
    regexp {^([a-z]+)_} $scene -> mode
    foreach {side check} {max setup min hold} {
      set worst ""
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        puts $channel [format "%-34s none" "$mode $check WNS ($scene)"]
        continue
      }
      puts $channel [format "%-34s %.1f ps (%s to %s)" "$mode $check WNS ($scene)" [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
  close $channel
}

# checkpoint: odb for the next stage, DEF and netlist for sign-off and pictures
# Cells made by the scan scripts and the repairs get their supply pins from
# the grid's connection rules here.
proc save_top_checkpoint {stage} {
  global build_dir
  global_connect
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# a value rounded down to a multiple of a grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# box of an instance in microns: x1 y1 x2 y2
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# clock domain of a register: the port or cell output its clock comes from,
# through clock gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}
