# Static IR drop as the cells see it: the top's grid and every slice copy's cells and grid in one flat analysis
#
# Loads. The standard cells take sign-off's figures (typical power with the
# workload's activity), or a corner's list from scripts/power_corner.tcl.
# Every memory and the PLL take exactly the specification's estimate (the
# limits' power.macro_mw: 5, 3 and 1.5 mW for the 256x128, 256x64 and 32x46,
# 6 mW for the PLL), in place of sign-off's figure, which is the view's own
# placeholder plus that estimate; a memory without an estimate fails by name.
# Each current is the power over the supply solved (VOLTS). The check solves
# each net three times: the judged load; the same load with the top's metal
# above the slices' M6 pins (M7 to M9 and the vias V6 to V9) made ideal, which
# leaves the drop from the pins to the cell and so splits the worst point's
# drop into the top's part (bumps to the slice's pins) and the slice's (pins
# to the cell); and sign-off's load (view plus estimate on every memory and
# the PLL), reported as a bound and not judged.

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set project_dir [file normalize [file dirname [info script]]/..]
set top_db [file normalize [setting TOP_DB $project_dir/build/top/8_eco.odb]]
set slice_def [file normalize [setting SLICE_DEF $project_dir/build/slice/final.def]]
set top_ir [file normalize [setting TOP_IR $project_dir/build/signoff/evora_apg/ir]]
set slice_ir [file normalize [setting SLICE_IR $project_dir/build/signoff/apg_slice/ir]]
set work_dir [file normalize [setting WORK_DIR $project_dir/build/checks/ir_flat]]
set nets [setting NETS "VDD VSS VDDPLL"]
set limit_pct [setting LIMIT_PCT 2.0]
set source_count [setting SOURCE_COUNT 0]
set judge_only [setting JUDGE_ONLY 0]
set slice_load [setting SLICE_LOAD cells]
# The specification's estimates of memory and PLL power (power.macro_mw)
# and the levels' shares of the drop (limits.ir_drop_pct), from the limits.
set slice_limits [file normalize [setting SLICE_LIMITS $project_dir/signoff/apg_slice.limits.toml]]
set top_limits [file normalize [setting TOP_LIMITS $project_dir/signoff/evora_apg.limits.toml]]
set estimate_files [list $slice_limits $top_limits]
# LOAD_ONLY resolves every memory's load and stops (no sign-off run needed).
set load_only [setting LOAD_ONLY 0]
# The bound and the split solves can be left out (a quicker run); the judged
# figure is the same either way.
set bound_solve [setting BOUND 1]
set split_solve [setting SPLIT 1]
# The top's metal above the slices' pins, made ideal for the split.
set top_layers {V6 M7 V7 M8 V8 M9 V9 Pad}
# Another corner: TOP_WATTS and SLICE_WATTS name instance power lists of
# scripts/power_corner.tcl, which replace sign-off's typical figures for the
# instances they hold (the standard cells alone; the memories and the PLL take
# the estimates above), and VOLTS is the supply at which the grid is solved
# and the drop is judged.
set top_watts_file [setting TOP_WATTS ""]
set slice_watts_file [setting SLICE_WATTS ""]
set volts_override [setting VOLTS ""]
set_thread_count [setting THREADS 4]
set failures 0
set start [clock seconds]
file mkdir $work_dir

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  puts "ir_flat: [expr {[clock seconds] - $::start}] s"
  if {$::failures} {
    puts "ir_flat: $::failures check(s) failed"
    exit 1
  }
  puts "ir_flat: all checks passed"
  exit 0
}

# inputs
# Sign-off's generated IR scripts are read as data only: their lists of
# instance power, layer resistance and bump sources.
set inputs [list $top_db $slice_def {*}$estimate_files]
if {!$load_only} {
  foreach net $nets {
    lappend inputs $top_ir/$net.tcl
    if {$net ne "VDDPLL"} {
      lappend inputs $slice_ir/$net.tcl
    }
  }
  foreach file [list $top_watts_file $slice_watts_file] {
    if {$file ne ""} {
      lappend inputs $file
    }
  }
}
if {$volts_override ne "" && ![string is double -strict $volts_override]} {
  fail "VOLTS $volts_override is not a number"
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {$failures} {
  finish
}

proc read_lists {file names} {
  set result {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    foreach name $names {
      set head "set ::so::$name "
      if {[string first $head $line] == 0} {
        dict set result $name [subst [string range $line [string length $head] end]]
      }
    }
  }
  close $channel
  foreach name $names {
    if {![dict exists $result $name]} {
      error "$file has no $name list"
    }
  }
  return $result
}

# the grid script that built the top
# The top's layout must come from this project's own grid script: a layout
# built from another tree's script (with another grid) would be analysed as
# if it were this one's. The floorplan stage records the hash of the script
# it ran beside its checkpoint.
set grid_inputs [file normalize [setting GRID_INPUTS [file dirname $top_db]/1_floorplan.inputs]]
set grid_script [file normalize [setting GRID_SCRIPT $project_dir/flow/top/pdn.tcl]]
if {![file readable $grid_inputs]} {
  fail "no record of the grid script that built $top_db ($grid_inputs)"
  finish
}
set built ""
set channel [open $grid_inputs]
foreach line [split [read $channel] \n] {
  if {[regexp {^([0-9a-f]{64})\s+(\S*flow/top/pdn\.tcl)$} $line -> hash path]} {
    set built $hash
  }
}
close $channel
set current [lindex [exec sha256sum $grid_script] 0]
if {$built eq ""} {
  fail "$grid_inputs names no flow/top/pdn.tcl"
  finish
} elseif {$built ne $current} {
  fail "$top_db was built from a grid script with hash $built, not from $grid_script ($current)"
  finish
}
puts "ir_flat: top grid from $grid_script ($current)"

# top database and slice copies
read_db $top_db
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "apg_slice"} {
    set box [$inst getBBox]
    lappend copies [list $inst [string map {\\ {}} [$inst getName]] [$inst getOrient] \
                      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set copies [lsort -index 1 $copies]
if {[llength $copies] == 0} {
  fail "$top_db holds no slice copy"
  finish
}
foreach copy $copies {
  if {[lindex $copy 2] ni {R0 MX}} {
    fail "[lindex $copy 1] is placed [lindex $copy 2]; the slice is placed R0 or MX only"
  }
}
set micron [$block getDefUnits]
puts "ir_flat: [llength $copies] slice copies in $top_db"

# the top's own supply wiring above M6, as analysed
foreach net_name {VDD VSS VDDPLL} {
  set net_object [$block findNet $net_name]
  if {$net_object eq "NULL" || $net_object eq ""} continue
  set shapes {}
  foreach swire [$net_object getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M7 M8 M9}} continue
      dict incr shapes "$layer count"
      set area [expr {double([$wire xMax] - [$wire xMin]) * ([$wire yMax] - [$wire yMin]) / $micron / $micron}]
      if {[dict exists $shapes "$layer area"]} {
        dict set shapes "$layer area" [expr {[dict get $shapes "$layer area"] + $area}]
      } else {
        dict set shapes "$layer area" $area
      }
    }
  }
  set summary {}
  foreach layer {M7 M8 M9} {
    if {[dict exists $shapes "$layer count"]} {
      lappend summary [format "%s %d shapes %.0f um2" $layer [dict get $shapes "$layer count"] [dict get $shapes "$layer area"]]
    }
  }
  puts "ir_flat: top grid $net_name: [join $summary {, }]"
}

# voltage files
# Each copy's worst is the worst node inside its outline (its cells and its
# grid); the spine's is the worst node outside every copy.
proc worst_of {file net supply} {
  set regions {}
  foreach copy $::copies {
    lassign $copy inst name orient xmin ymin xmax ymax
    dict set regions $name [list [expr {$xmin / double($::micron)}] [expr {$ymin / double($::micron)}] \
                              [expr {$xmax / double($::micron)}] [expr {$ymax / double($::micron)}]]
  }
  dict set regions spine {}
  set worst [dict create]
  if {![file readable $file]} {
    fail "$net: no voltage file $file"
    return [list $regions $worst 0]
  }
  set channel [open $file]
  gets $channel header
  if {![string match "Instance,Terminal,Layer,X location,Y location,Voltage*" $header]} {
    fail "$net: unknown header in $file: $header"
    close $channel
    return [list $regions $worst 0]
  }
  set nodes 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6} {
      fail "$net: unparsed line in $file: $line"
      continue
    }
    lassign [lrange $fields end-3 end] layer x y voltage
    set instance [join [lrange $fields 0 end-5] ,]
    if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $voltage]} {
      fail "$net: unparsed line in $file: $line"
      continue
    }
    incr nodes
    set drop [expr {abs($voltage - $supply)}]
    set region spine
    dict for {name box} $regions {
      if {$box ne "" && $x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} {
        set region $name
        break
      }
    }
    if {![dict exists $worst $region] || $drop > [lindex [dict get $worst $region] 0]} {
      dict set worst $region [list $drop $instance $layer $x $y]
    }
  }
  close $channel
  if {$nodes == 0} {
    fail "$net: $file lists no node"
  }
  return [list $regions $worst $nodes]
}

proc original_name {instance} {
  expr {[dict exists $::flat_names $instance] ? [dict get $::flat_names $instance] : $instance}
}

# The judged voltage file against the limit. Returns the worst point and the
# worst point inside the slice copies.
proc judge {net supply volts} {
  lassign [worst_of $::work_dir/$net.voltage.csv $net $supply] regions worst nodes
  if {$nodes == 0} {
    return {}
  }
  set overall {}
  set in_slices {}
  dict for {region entry} $regions {
    if {![dict exists $worst $region]} {
      # VDDPLL feeds the PLL alone, which stands in the spine.
      if {$net ne "VDDPLL"} {
        fail "$net: no node in $region"
      }
      continue
    }
    lassign [dict get $worst $region] drop instance layer x y
    if {$overall eq "" || $drop > [lindex $overall 0]} {
      set overall [list $drop $instance $layer $x $y $region]
    }
    if {$region ne "spine" && ($in_slices eq "" || $drop > [lindex $in_slices 0])} {
      set in_slices [list $drop $instance $layer $x $y $region]
    }
    set pct [expr {100.0 * $drop / $volts}]
    set verdict [expr {$pct <= $::limit_pct ? "PASS" : "FAIL"}]
    puts [format "%s %s %-24s worst %.3f %% (%.2f mV) at %s %s (%.3f, %.3f) um, limit %.2f %%" \
            $verdict $net $region $pct [expr {1000 * $drop}] [original_name $instance] $layer $x $y $::limit_pct]
    if {$verdict eq "FAIL"} {
      incr ::failures
    }
  }
  lassign $overall drop instance layer x y region
  set pct [expr {100.0 * $drop / $volts}]
  puts [format "%s %s worst %.3f %% (%.2f mV) at %s %s (%.3f, %.3f) um in %s, %d nodes, at %s V" \
          [expr {$pct <= $::limit_pct ? "PASS" : "FAIL"}] $net $pct [expr {1000 * $drop}] [original_name $instance] \
          $layer $x $y $region $nodes $volts]
  return [list $overall $in_slices]
}

# The bound: the same analysis with sign-off's load on every memory and the
# PLL (the view's figure plus the estimate). Reported, not judged.
proc report_bound {net supply volts} {
  lassign [worst_of $::work_dir/$net.bound.voltage.csv $net $supply] regions worst nodes
  set overall {}
  dict for {region entry} $worst {
    if {$overall eq "" || [lindex $entry 0] > [lindex $overall 0]} {
      set overall [concat $entry [list $region]]
    }
  }
  if {$overall eq ""} {
    fail "$net: the bound's voltage file holds no node"
    return
  }
  lassign $overall drop instance layer x y region
  puts [format "BOUND %s worst %.3f %% (%.2f mV) at %s %s (%.3f, %.3f) um in %s, at %s V, with sign-off's load on every memory and the PLL (view plus estimate); not judged" \
          $net [expr {100.0 * $drop / $volts}] [expr {1000 * $drop}] [original_name $instance] $layer $x $y $region $volts]
}

# The split of the worst point's drop: the solve with the top's metal above
# the slices' pins made ideal leaves the drop from the pins to the cell; the
# rest is the top's, from the bumps to the pins.
proc report_split {net supply volts point {label ""}} {
  lassign $point drop instance layer x y region
  if {$region eq "spine"} {
    puts [format "SPLIT %s worst point %s is in the spine, on the top's grid alone: bumps to the cell %.3f %%" \
            $net [original_name $instance] [expr {100.0 * $drop / $volts}]]
    return
  }
  set what "worst point"
  if {$label ne ""} {
    set what "worst point in the slices"
  }
  set file $::work_dir/$net.pins.voltage.csv
  if {![file readable $file]} {
    fail "$net: no voltage file $file"
    return
  }
  set channel [open $file]
  gets $channel header
  set inner ""
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[join [lrange $fields 0 end-5] ,] ne $instance} continue
    lassign [lrange $fields end-3 end] node_layer node_x node_y voltage
    if {$node_layer eq $layer && $node_x == $x && $node_y == $y} {
      set inner [expr {abs($voltage - $supply)}]
      break
    }
  }
  close $channel
  if {$inner eq ""} {
    fail "$net: the worst point $instance ($x, $y) is not in $file"
    return
  }
  puts [format "SPLIT %s %s %s: bumps to the slice's pins %.3f %% (%.2f mV; the top's share %.2f %%), pins to the cell %.3f %% (%.2f mV; the slice's share %.2f %%), sum %.3f %%" \
          $net $what [original_name $instance] [expr {100.0 * ($drop - $inner) / $volts}] [expr {1000 * ($drop - $inner)}] \
          $::top_share [expr {100.0 * $inner / $volts}] [expr {1000 * $inner}] $::slice_share [expr {100.0 * $drop / $volts}]]
}

# the specification's estimates and the levels' shares
# Each limits file is read for two tables only: [limits] and [power.macro_mw],
# lines "name = number" with an optional comment.
proc limits_table {file section} {
  set result {}
  set inside 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\[+([^]]+)\]+$} $line -> name]} {
      set inside [expr {$name eq $section}]
      continue
    }
    if {!$inside} continue
    if {![regexp {^([A-Za-z0-9_]+)\s*=\s*(\S+)$} $line -> key value] || ![string is double -strict $value]} {
      fail "unparsed line in \[$section\] of $file: $line"
      continue
    }
    dict set result $key $value
  }
  close $channel
  return $result
}
set estimates {}
foreach file $estimate_files {
  dict for {master milliwatts} [limits_table $file power.macro_mw] {
    dict set estimates $master [expr {$milliwatts / 1000.0}]
  }
}
set slice_share [dict get [dict merge {ir_drop_pct {}} [limits_table $slice_limits limits]] ir_drop_pct]
set top_share [dict get [dict merge {ir_drop_pct {}} [limits_table $top_limits limits]] ir_drop_pct]
foreach {name value file} [list slice_share $slice_share $slice_limits top_share $top_share $top_limits] {
  if {$value eq ""} {
    fail "$file gives no ir_drop_pct under \[limits\]"
  }
}
if {$failures} {
  finish
}

# SLICE_LOAD pins keeps each slice as one instance loaded at its pins, as
# the top's sign-off does, to compare against it; its slice figure is
# sign-off's, so that run shows the memories at the view plus the estimate.
if {$slice_load eq "cells"} {
  # slice layout
  # The slice's DEF is read as text, since one session holds one database.
  set channel [open $slice_def]
  set lines [split [read $channel] \n]
  close $channel
  set section ""
  set slice_vias {}
  set components {}
  set slice_wires {}
  set pending ""
  foreach line $lines {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1]} {
      continue
    }
    if {[regexp {^(VIAS|COMPONENTS|SPECIALNETS) } $line -> name]} {
      set section $name
      continue
    }
    if {[string match "END *" $line]} {
      set section ""
      continue
    }
    switch $section {
      VIAS {
        append pending " $line"
        if {[string match "*;" [string trim $line]]} {
          regexp {^\s*- (\S+) (.*);} $pending -> name body
          dict set slice_vias $name $body
          set pending ""
        }
      }
      COMPONENTS {
        if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
          lappend components [list [string map {\\ {}} $name] $master $x $y $orient]
        } elseif {[regexp {^\s*- } $line]} {
          fail "unplaced or unparsed component in $slice_def: $line"
        }
      }
      SPECIALNETS {
        if {[regexp {^\s*- (\S+) } $line -> net_name]} {
          continue
        }
        if {![regexp {^\s*(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (\S+) (\S+) \)(.*)$} $line -> layer width shape x1 y1 rest]} {
          if {[string trim $line] ni {";" ""} && ![string match "*+ USE *" $line]} {
            fail "unparsed special wiring in $slice_def: $line"
          }
          continue
        }
        if {[regexp {^ \( (\S+) (\S+) \)\s*;?$} $rest -> x2 y2]} {
          if {$x2 eq "*"} { set x2 $x1 }
          if {$y2 eq "*"} { set y2 $y1 }
          set half [expr {$width / 2}]
          if {$x1 == $x2} {
            set rect [list [expr {$x1 - $half}] [expr {min($y1, $y2)}] [expr {$x1 + $half}] [expr {max($y1, $y2)}]]
          } elseif {$y1 == $y2} {
            set rect [list [expr {min($x1, $x2)}] [expr {$y1 - $half}] [expr {max($x1, $x2)}] [expr {$y1 + $half}]]
          } else {
            fail "diagonal special wire in $slice_def: $line"
            continue
          }
          dict lappend slice_wires $net_name [list rect $layer $shape {*}$rect]
        } elseif {[regexp {^ (\S+)\s*;?$} $rest -> via]} {
          dict lappend slice_wires $net_name [list via $via $shape $x1 $y1]
        } else {
          fail "unparsed special wiring in $slice_def: $line"
        }
      }
    }
  }
  unset lines
  if {![info exists die_y1] || $die_x0 != 0 || $die_y0 != 0} {
    fail "$slice_def has no die area at the origin"
  }
  if {[llength $components] == 0 || [dict size $slice_wires] == 0} {
    fail "$slice_def has no placed cells or no special wiring"
  }
  if {$failures} {
    finish
  }
  set slice_height $die_y1
  foreach copy $copies {
    if {[lindex $copy 6] - [lindex $copy 4] != $slice_height || [lindex $copy 5] - [lindex $copy 3] != $die_x1} {
      fail "[lindex $copy 1] outline does not match the slice's die area"
      finish
    }
  }
  puts "ir_flat: slice $slice_def: [llength $components] cells, [dict size $slice_vias] vias,\
   [join [lmap {net shapes} $slice_wires {format "%s %d shapes" $net [llength $shapes]}] {, }]"

} elseif {$slice_load ne "pins"} {
  fail "SLICE_LOAD is cells or pins, not $slice_load"
  finish
}

# memory loads
# A memory or other hard macro (a BLOCK master other than the slice itself)
# takes the specification's estimate; one without an estimate fails by name.
set macro_masters {}
set macro_top {}
set macro_slice {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [$master getName] eq "apg_slice"} continue
  dict set macro_top [string map {\\ {}} [$inst getName]] [$master getName]
}
if {$slice_load eq "cells"} {
  foreach component $components {
    lassign $component name master_name
    set master [$db findMaster $master_name]
    if {$master ne "NULL" && $master ne "" && [$master getType] eq "BLOCK"} {
      dict set macro_slice $name $master_name
    }
  }
}
foreach {level macros} [list top $macro_top slice $macro_slice] {
  dict for {name master_name} $macros {
    if {![dict exists $estimates $master_name]} {
      fail "memory $name ($master_name) of the $level has no estimate in \[power.macro_mw\] of [join $estimate_files { or }]"
      continue
    }
    dict lappend macro_masters $master_name $name
  }
}
dict for {master_name names} $macro_masters {
  if {[dict exists $macro_top [lindex $names 0]]} {
    set where "[llength $names] at the top"
  } else {
    set where "[llength $names] a slice, [expr {[llength $names] * [llength $copies]}] in all"
  }
  puts [format "ir_flat: load %s: %s, %.3f mW each (the specification's estimate)" \
          $master_name $where [expr {1000 * [dict get $estimates $master_name]}]]
}
if {$failures || $load_only} {
  finish
}

# supply voltages as sign-off sets them
set volts_of {}
foreach net $nets {
  set channel [open $top_ir/$net.tcl]
  set text [read $channel]
  close $channel
  if {![regexp {set ::so::volts "([0-9.]+)"} $text -> volts]} {
    fail "$top_ir/$net.tcl has no supply voltage"
    finish
  }
  set ::signoff_volts $volts
  if {$volts_override ne ""} {
    set volts $volts_override
  }
  set supply [expr {[[$block findNet $net] getSigType] eq "GROUND" ? 0.0 : $volts}]
  dict set volts_of $net [list $volts $supply]
}
set flat_names {}
if {[file readable $work_dir/names.txt]} {
  set channel [open $work_dir/names.txt]
  set flat_names [read $channel]
  close $channel
}


if {$judge_only} {
  foreach net $nets {
    lassign [dict get $volts_of $net] volts supply
    judge $net $supply $volts
  }
  finish
}

# instance power from both levels' sign-off runs
set watts_of {}
set ohms_of {}
set sources_of {}
foreach net $nets {
  set top_lists [read_lists $top_ir/$net.tcl {watts ohms sources}]
  set top_list [dict get $top_lists watts]
  # VDDPLL feeds the PLL alone: no slice cell is on it.
  set slice_list {}
  if {$net ne "VDDPLL"} {
    set slice_list [dict get [read_lists $slice_ir/$net.tcl {watts}] watts]
  }
  foreach {file name} [list $top_watts_file top_list $slice_watts_file slice_list] {
    if {$file eq "" || $net eq "VDDPLL"} continue
    set own [dict get [read_lists $file {watts}] watts]
    set replaced 0
    foreach {instance power} $own {
      if {![dict exists [set $name] $instance]} {
        fail "$net: $file holds $instance, which sign-off's list does not"
        continue
      }
      dict set $name $instance $power
      incr replaced
    }
    puts "ir_flat: $net: $replaced instance powers from $file"
  }
  dict set watts_of $net [list $top_list $slice_list]
  dict set ohms_of $net [dict get $top_lists ohms]
  set sources [lsort -unique [dict get $top_lists sources]]
  if {$source_count > 0} {
    set sources [lrange $sources 0 [expr {$source_count - 1}]]
  }
  dict set sources_of $net $sources
}

# Sign-off's sources must lie on this layout's bumps, or its IR run was made
# on another layout than the one analysed here.
foreach net $nets {
  set pads {}
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend pads [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set off 0
  foreach source [dict get $sources_of $net] {
    lassign $source layer box
    lassign $box x1 y1 x2 y2
    set on 0
    foreach pad $pads {
      if {[lindex $pad 0] eq $layer && $x1 >= [lindex $pad 1] && $y1 >= [lindex $pad 2] && \
          $x2 <= [lindex $pad 3] && $y2 <= [lindex $pad 4]} {
        set on 1
        break
      }
    }
    if {!$on} {
      if {$off == 0} {
        fail "$net: sign-off's source $layer ($box) lies on no bump of $top_db; its IR run ($top_ir) was made on another layout"
      }
      incr off
    }
  }
  if {$off > 1} {
    puts "ir_flat: $net: [expr {$off - 1}] more sources lie on no bump"
  }
}
if {$failures} {
  finish
}

set copy_of {}
if {$slice_load eq "cells"} {
  # slice vias in the top
  # A via the top already defines under the same name is the same via, since
  # the names carry every parameter.
  foreach {name body} $slice_vias {
    if {[$block findVia $name] ne "NULL" && [$block findVia $name] ne ""} {
      continue
    }
    set via [odb::dbVia_create $block $name]
    if {[regexp {\+ VIARULE (\S+)} $body -> rule]} {
      set params [odb::dbViaParams]
      regexp {\+ CUTSIZE (\d+) (\d+)} $body -> cut_x cut_y
      regexp {\+ LAYERS (\S+) (\S+) (\S+)} $body -> bottom cut top
      regexp {\+ CUTSPACING (\d+) (\d+)} $body -> space_x space_y
      regexp {\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)} $body -> bottom_x bottom_y top_x top_y
      set rows 1
      set columns 1
      regexp {\+ ROWCOL (\d+) (\d+)} $body -> rows columns
      $params setBottomLayer [$tech findLayer $bottom]
      $params setCutLayer [$tech findLayer $cut]
      $params setTopLayer [$tech findLayer $top]
      $params setXCutSize $cut_x
      $params setYCutSize $cut_y
      $params setXCutSpacing $space_x
      $params setYCutSpacing $space_y
      $params setXBottomEnclosure $bottom_x
      $params setYBottomEnclosure $bottom_y
      $params setXTopEnclosure $top_x
      $params setYTopEnclosure $top_y
      $params setNumCutRows $rows
      $params setNumCutCols $columns
      $via setViaGenerateRule [$tech findViaGenerateRule $rule]
      $via setViaParams $params
    } else {
      foreach {match layer x1 y1 x2 y2} [regexp -all -inline {\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $body] {
        odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
      }
    }
  }

  # slice copies into the top
  # Each copy's cells and grid go in at the copy's place; a copy placed MX
  # mirrors every cell and shape about the copy's horizontal centre line.
  set def_orient {N R0 FS MX FN MY S R180}
  set mirrored {R0 MX MX R0 MY R180 R180 MY}
  set supply_nets {}
  foreach net_name {VDD VSS} {
    dict set supply_nets $net_name [$block findNet $net_name]
  }
  set masters {}
  set count 0
  foreach copy $copies {
    lassign $copy slice_inst copy_name copy_orient x0 y0
    set flip [expr {$copy_orient eq "MX"}]
    set index [lsearch -exact [lmap c $copies {lindex $c 1}] $copy_name]
    foreach component $components {
      lassign $component name master_name x y orient
      if {![dict exists $masters $master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL" || $master eq ""} {
          fail "$master_name of the slice is in no library of $top_db"
          finish
        }
        dict set masters $master_name $master
      }
      set master [dict get $masters $master_name]
      set orient [dict get $def_orient $orient]
      if {$flip} {
        set orient [dict get $mirrored $orient]
        set y [expr {$slice_height - $y - [$master getHeight]}]
      }
      set flat_name "flat${index}_[incr count]"
      set inst [odb::dbInst_create $block $master $flat_name]
      $inst setOrient $orient
      $inst setLocation [expr {$x0 + $x}] [expr {$y0 + $y}]
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER"} {
          $iterm connect [dict get $supply_nets VDD]
        } elseif {$type eq "GROUND"} {
          $iterm connect [dict get $supply_nets VSS]
        }
      }
      dict set flat_names $flat_name "$copy_name/$name"
      dict set copy_of $flat_name [list $index $name]
    }
    foreach {net_name shapes} $slice_wires {
      set wire [odb::dbSWire_create [dict get $supply_nets $net_name] ROUTED]
      foreach shape $shapes {
        if {[lindex $shape 0] eq "rect"} {
          lassign $shape kind layer type x1 y1 x2 y2
          if {$flip} {
            lassign [list [expr {$slice_height - $y2}] [expr {$slice_height - $y1}]] y1 y2
          }
          odb::dbSBox_create $wire [$tech findLayer $layer] [expr {$x0 + $x1}] [expr {$y0 + $y1}] \
            [expr {$x0 + $x2}] [expr {$y0 + $y2}] $type
        } else {
          lassign $shape kind via_name type x y
          set via [$block findVia $via_name]
          if {$via eq "NULL" || $via eq ""} {
            set via [$tech findVia $via_name]
          }
          if {$flip} {
            set y [expr {$slice_height - $y}]
          }
          odb::dbSBox_create $wire $via [expr {$x0 + $x}] [expr {$y0 + $y}] $type
        }
      }
    }
    # The top keeps the nets between its buffers and the slice pins out of
    # repair (dont_touch), which would refuse to take the copy apart here.
    foreach iterm [$slice_inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $slice_inst
  }
  set channel [open $work_dir/names.txt.[pid] w]
  puts $channel $flat_names
  close $channel
  file rename -force $work_dir/names.txt.[pid] $work_dir/names.txt
  puts "ir_flat: $count slice cells placed in [llength $copies] copies, [expr {[clock seconds] - $start}] s"

}

# top instances by sign-off's names
set top_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $copy_of $name]} {
    dict set top_insts [string map {\\ {}} $name] $name
  }
}

# instance power of one load: "judged" puts the specification's estimate on
# every memory and the PLL, "bound" keeps sign-off's figure (view plus
# estimate); the standard cells keep their list's figure in both.
proc set_load {net load} {
  lassign [dict get $::watts_of $net] top_watts slice_watts
  set total 0.0
  set macros 0.0
  dict for {name power} $top_watts {
    if {![dict exists $::top_insts $name]} continue
    if {[dict exists $::macro_top $name]} {
      if {$load eq "judged"} {
        set power [dict get $::estimates [dict get $::macro_top $name]]
      }
      set macros [expr {$macros + $power}]
    }
    set_pdnsim_inst_power -inst [dict get $::top_insts $name] -power $power
    set total [expr {$total + $power}]
  }
  dict for {flat_name origin} $::copy_of {
    set name [lindex $origin 1]
    if {![dict exists $slice_watts $name]} continue
    set power [dict get $slice_watts $name]
    if {[dict exists $::macro_slice $name]} {
      if {$load eq "judged"} {
        set power [dict get $::estimates [dict get $::macro_slice $name]]
      }
      set macros [expr {$macros + $power}]
    }
    set_pdnsim_inst_power -inst $flat_name -power $power
    set total [expr {$total + $power}]
  }
  puts [format "ir_flat: %s %s load %.4f W set, of which %.4f W on memories and the PLL, %d s" \
          $net $load $total $macros [expr {[clock seconds] - $::start}]]
}

# layer resistances: sign-off's, or with the top's metal above the slices'
# pins made ideal (a millionth of an ohm)
proc set_layers {net ideal} {
  dict for {layer ohms} [dict get $::ohms_of $net] {
    set layer_object [$::tech findLayer $layer]
    if {$layer_object eq "NULL" || $layer_object eq ""} continue
    if {$ideal && $layer in $::top_layers} {
      set ohms 1e-6
    }
    $layer_object setResistance $ohms
  }
}

# analysis, one net after another
foreach net $nets {
  lassign [dict get $volts_of $net] volts supply
  set net_object [$block findNet $net]
  foreach other [$block getNets] {
    switch [$other getSigType] {
      POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
      GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
  }

  # sources at the bumps
  # The net's own pins stay as metal; the solver takes the bump boxes as the
  # places where the supply is held.
  set sources [dict get $sources_of $net]
  set wire [odb::dbSWire_create $net_object ROUTED]
  foreach port [$net_object getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net_object getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net_object ${net}_bumps]
  }
  set pin [odb::dbBPin_create $port]
  foreach source $sources {
    lassign $source layer box
    odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
  }
  $pin setPlacementStatus FIRM
  puts "ir_flat: $net [llength $sources] bump sources"

  # the judged load
  set_layers $net 0
  set_load $net judged
  analyze_power_grid -net $net -voltage_file $work_dir/$net.voltage.csv
  puts "ir_flat: $net solved, [expr {[clock seconds] - $start}] s"
  lassign [judge $net $supply $volts] point in_slices

  # the split of the worst point, and of the worst point in the slices when
  # that lies in the spine: the same load, the top's metal ideal
  if {$split_solve && $point ne ""} {
    if {$net eq "VDDPLL"} {
      puts [format "SPLIT VDDPLL on the top's grid alone (the PLL's own pins): bumps to the pins %.3f %%" \
              [expr {100.0 * [lindex $point 0] / $volts}]]
    } elseif {$slice_load ne "cells"} {
      puts "SPLIT $net not made: the slices are loaded at their pins"
    } else {
      set_layers $net 1
      analyze_power_grid -net $net -voltage_file $work_dir/$net.pins.voltage.csv
      puts "ir_flat: $net solved with the top's metal above M6 ideal, [expr {[clock seconds] - $start}] s"
      report_split $net $supply $volts $point
      if {[lindex $point 5] eq "spine" && $in_slices ne ""} {
        report_split $net $supply $volts $in_slices slices
      }
      set_layers $net 0
    }
  }

  # the bound: sign-off's load on every memory and the PLL
  if {$bound_solve} {
    set_load $net bound
    analyze_power_grid -net $net -voltage_file $work_dir/$net.bound.voltage.csv
    puts "ir_flat: $net solved with sign-off's load, [expr {[clock seconds] - $start}] s"
    report_bound $net $supply $volts
  }
}
finish
