# Stage reports of the top: outline, cells, Vt shares, timing, the spine's paths by stage

# cells by class
# Standard cells count taps, ties, clock and repair buffers apart from fill
# and decap; the slices and the PLL are macros.
proc cell_figures {} {
  set block [ord::get_db_block]
  set figures [dict create logic 0 logic_area 0.0 tap 0 tap_area 0.0 \
    macro 0 macro_area 0.0 L 0 R 0 SL 0 sequential 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch -- [$master getType] {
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
        if {[string match DECAP* [$master getName]]} continue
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
  set die [$block getDieArea]
  dict set figures die_width [um [$die dx]]
  dict set figures die_height [um [$die dy]]
  return $figures
}

proc write_cell_figures {channel figures} {
  set logic [dict get $figures logic]
  puts $channel [format "%-34s %.3f x %.3f um" outline [dict get $figures die_width] [dict get $figures die_height]]
  puts $channel [format "%-34s %d cells, %.1f um2 (%d sequential)" "standard cells (no taps)" \
    $logic [dict get $figures logic_area] [dict get $figures sequential]]
  foreach vt {L R SL} name {LVT RVT SLVT} {
    puts $channel [format "%-34s %d (%.1f %%)" "  $name" [dict get $figures $vt] \
      [expr {100.0 * [dict get $figures $vt] / max(1, $logic)}]]
  }
  puts $channel [format "%-34s %d cells, %.1f um2" taps [dict get $figures tap] [dict get $figures tap_area]]
  puts $channel [format "%-34s %d, %.1f um2" "slices and PLL" [dict get $figures macro] [dict get $figures macro_area]]
}

# The spine's register stages, by the registers that end them. Each column's
# stages are the download request, read return and padding, start, reset
# and fail-merge registers of gen_col[c]; the fail link has a register slice
# in the gap west of column 0; the west end has the download head and line,
# the AXI4-Lite slave with its crossings, the reset unit and the fail link's
# output registers. The slices' own inputs close the list.
proc spine_stages {} {
  set block [ord::get_db_block]
  set columns 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_dist\.gen_col\\?\[(\d+)\\?\]\.} [$inst getName] -> column]} {
      set columns [expr {max($columns, $column + 1)}]
    }
  }
  set stages {}
  lappend stages [list "download head and line (west)" {u_dist.in_* u_dist.line_*}]
  for {set column 0} {$column < $columns} {incr column} {
    set prefix "u_dist.gen_col\\\[$column\\\]"
    lappend stages [list "download request, column $column" \
      [list $prefix.hit_q* $prefix.we_q* $prefix.addr_q* $prefix.wdata_q*]]
    lappend stages [list "read return and padding, column $column" \
      [list $prefix.ret_* $prefix.gen_pad.* $prefix.busy_q* $prefix.fail_q*]]
    lappend stages [list "start, column $column" [list "u_start.gen_col\\\[$column\\\].*"]]
    lappend stages [list "reset, column $column" [list "u_rst.gen_col\\\[$column\\\].*"]]
    lappend stages [list "fail merge, column $column" [list "u_fmerge.gen_col\\\[$column\\\].*"]]
  }
  lappend stages [list "start (west)" {u_start.west_*}]
  lappend stages [list "fail link gap register" {u_fmerge.u_gap.*}]
  lappend stages [list "fail link output (west)" {u_fmerge.u_out.*}]
  lappend stages [list "AXI4-Lite and crossings (west)" {u_axil.*}]
  lappend stages [list "reset (west)" {u_rst.west_* u_rst.run_* u_rst.release_* u_rst.u_*}]
  lappend stages [list "PLL interface" {u_pllif.*}]
  return $stages
}

# worst setup path into each stage, into the slices' pins and into the PLL's
# configuration pins, whose hold is reported too
proc report_spine_stages {file} {
  set channel [open $file w]
  puts $channel [format "%-42s %10s  %-60s %s" stage "slack (ps)" startpoint endpoint]
  foreach stage [spine_stages] {
    lassign $stage title patterns
    set pins {}
    foreach pattern $patterns {
      foreach cell [get_cells -quiet $pattern] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
          if {[get_property $pin lib_pin_name] eq "D"} {
            lappend pins $pin
          }
        }
      }
    }
    write_worst_path $channel $title $pins
  }
  set slice_pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet gen_slice*] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "pclk"} {
      lappend slice_pins $pin
    }
  }
  write_worst_path $channel "slice inputs (all copies)" $slice_pins
  set pll_pins [get_pins -quiet {u_pll/CFG* u_pll/EN}]
  write_worst_path $channel "PLL CFG and EN, setup" $pll_pins
  write_worst_path $channel "PLL CFG and EN, hold" $pll_pins min
  close $channel
}

proc write_worst_path {channel title pins {delay max}} {
  if {[llength $pins] == 0} {
    puts $channel [format "%-42s %10s" $title "no registers"]
    return
  }
  set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $channel [format "%-42s %10s" $title "unconstrained"]
    return
  }
  set path [lindex $paths 0]
  puts $channel [format "%-42s %10.1f  %-60s %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst setup slack of the paths that neither start at a scan input nor end
# at a scan output or a slice's scan input. The constraints time the scan
# ports against pclk in functional mode too, where the chains' far ends lie
# up to 800 um from the west edge.
proc functional_worst_slack {} {
  set endpoints {}
  foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
    set name [get_property $pin lib_pin_name]
    if {$name ni {SI SE scan_en test_mode} && ![string match scan_in* $name]} {
      lappend endpoints $pin
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet gen_slice*] -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name ni {pclk scan_en test_mode} && ![string match scan_in* $name]} {
      lappend endpoints $pin
    }
  }
  lappend endpoints {*}[get_pins -quiet {u_pll/CFG* u_pll/EN}]
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend endpoints $port
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {![string match scan_in* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set worst [list 1e9 "" ""]
  foreach from [list [all_clocks] $inputs] {
    foreach path [find_timing_paths -from $from -to $endpoints -path_delay max -group_path_count 1] {
      if {[get_property $path slack] < [lindex $worst 0]} {
        set worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  return $worst
}

# timing and figures of a placed stage
proc report_stage {stage} {
  global build_dir
  set file $build_dir/$stage.rpt
  set channel [open $file w]
  write_cell_figures $channel [cell_figures]
  puts $channel [format "%-34s %.1f ps" "setup WNS (slow)" [sta::worst_slack -max]]
  puts $channel [format "%-34s %.1f ps (%s to %s)" "setup WNS, scan ports left out" {*}[functional_worst_slack]]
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
  report_spine_stages $build_dir/$stage.stages.rpt
  puts [read [open $file]]
  puts [read [open $build_dir/$stage.stages.rpt]]
}
