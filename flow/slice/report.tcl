# Stage reports: outline, utilization, cells, Vt shares, timing, sequencer loop, clock arrivals

# cells by class
# Utilization counts standard cells (taps, ties, clock and repair buffers
# included, fill and decap left out) and macros over the core area.
proc cell_figures {} {
  set block [ord::get_db_block]
  set figures [dict create logic 0 logic_area 0.0 tap 0 tap_area 0.0 \
    macro 0 macro_area 0.0 L 0 R 0 SL 0 sequential 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set type [$master getType]
    switch -- $type {
      BLOCK {
        dict incr figures macro
        dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
      }
      CORE_WELLTAP {
        dict incr figures tap
        dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
      }
      CORE_SPACER {
      }
      default {
        dict incr figures logic
        dict set figures logic_area [expr {[dict get $figures logic_area] + $area}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
          dict incr figures $vt
        }
        if {[$master isSequential]} {
          dict incr figures sequential
        }
      }
    }
  }
  set core [$block getCoreArea]
  dict set figures core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set die [$block getDieArea]
  dict set figures die_width [um [$die dx]]
  dict set figures die_height [um [$die dy]]
  dict set figures core_width [um [$core dx]]
  dict set figures core_height [um [$core dy]]
  dict set figures utilization [expr {100.0 * ([dict get $figures logic_area] + \
    [dict get $figures tap_area] + [dict get $figures macro_area]) / [dict get $figures core_area]}]
  return $figures
}

proc write_cell_figures {channel figures} {
  set logic [dict get $figures logic]
  puts $channel [format "%-34s %.3f x %.3f um (core %.3f x %.3f um, %.1f um2)" outline \
    [dict get $figures die_width] [dict get $figures die_height] \
    [dict get $figures core_width] [dict get $figures core_height] [dict get $figures core_area]]
  puts $channel [format "%-34s %d cells, %.1f um2 (%d sequential)" "standard cells (no taps)" \
    $logic [dict get $figures logic_area] [dict get $figures sequential]]
  foreach vt {L R SL} name {LVT RVT SLVT} {
    puts $channel [format "%-34s %d (%.1f %%)" "  $name" [dict get $figures $vt] \
      [expr {100.0 * [dict get $figures $vt] / max(1, $logic)}]]
  }
  puts $channel [format "%-34s %d cells, %.1f um2" taps [dict get $figures tap] [dict get $figures tap_area]]
  puts $channel [format "%-34s %d, %.1f um2" macros [dict get $figures macro] [dict get $figures macro_area]]
  puts $channel [format "%-34s %.1f %%" "utilization (cells, taps, macros)" [dict get $figures utilization]]
}

proc write_macros {channel} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    puts $channel [format "  %-40s %-18s %-5s (%.3f %.3f) (%.3f %.3f)" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
      [um [$box xMax]] [um [$box yMax]]]
  }
}

# floorplan report
proc report_floorplan {file} {
  set channel [open $file w]
  write_cell_figures $channel [cell_figures]
  puts $channel "macros"
  write_macros $channel
  close $channel
}

# timing and figures of a placed stage
proc report_stage {stage} {
  global build_dir
  set file $build_dir/$stage.rpt
  set channel [open $file w]
  set figures [cell_figures]
  write_cell_figures $channel $figures
  puts $channel [format "%-34s %.1f ps" "setup WNS (slow)" [sta::worst_slack -max]]
  puts $channel [format "%-34s %.1f ps" "setup TNS (slow)" [sta::total_negative_slack -max]]
  puts $channel [format "%-34s %.1f ps" "hold worst slack" [sta::worst_slack -min]]
  puts $channel [format "%-34s %d slew, %d capacitance" "electrical violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $channel
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build_dir/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build_dir/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage.drv.rpt
  report_sequencer_loop $build_dir/$stage.loop.rpt
  puts [read [open $file]]
}

# sequencer loop: microcode read through next PC back to the address pins
proc report_sequencer_loop {file} {
  set banks [find_insts fakeram_256x128 *seq*]
  set clocks {}
  set addresses {}
  foreach inst $banks {
    lappend clocks [get_pins [$inst getName]/clk]
    lappend addresses {*}[get_pins [$inst getName]/addr_in*]
  }
  report_checks -path_delay max -from $clocks -to $addresses -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
}

# pclk at the flops and at the SRAMs
# Late arrivals at the slow corner. Returns the flops' count, earliest, mean
# and latest arrival, then each SRAM clock pin with its arrival. A regfile's
# wclk launches nothing, so the tool counts it as no register clock; the
# SRAMs' pins are taken as those that pclk reaches.
proc clock_pin_arrivals {} {
  set flops {}
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set macro [expr {[$master getType] eq "BLOCK"}]
    if {!$macro && (![$master isSequential] || [string match ICG* [$master getName]])} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {$macro && [get_property $pin is_clock]} {
        lappend srams [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
      } elseif {!$macro && [get_property $pin is_register_clock]} {
        lappend flops [get_property $pin arrival_max_rise]
      }
    }
  }
  set sum 0.0
  foreach arrival $flops {
    set sum [expr {$sum + $arrival}]
  }
  set sorted [lsort -real $flops]
  set figures [list [llength $flops] [lindex $sorted 0] [expr {$sum / max(1, [llength $flops])}] [lindex $sorted end]]
  return [list $figures $srams]
}

# SRAM against flop arrival, appended to a stage report
proc report_clock_arrivals {file} {
  lassign [clock_pin_arrivals] figures srams
  lassign $figures count earliest mean latest
  set channel [open $file a]
  puts $channel [format "%-34s %d pins, %.1f to %.1f ps, mean %.1f ps" "pclk at flops (slow, late)" \
    $count $earliest $latest $mean]
  foreach pair $srams {
    lassign $pair pin arrival
    puts $channel [format "  %-32s %.1f ps, %+.1f ps from the flops' mean" $pin $arrival [expr {$arrival - $mean}]]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  puts $channel [format "%-34s %.1f ps" "pclk spread, flops and SRAMs" [expr {$latest - $earliest}]]
  close $channel
}
