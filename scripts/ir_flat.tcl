# Static IR drop as the cells see it: the top's grid and every slice copy's cells and grid in one flat analysis

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set project_dir [file normalize [file dirname [info script]]/..]
set top_db [file normalize [setting TOP_DB $project_dir/build/top/8_eco.odb]]
set slice_def [file normalize [setting SLICE_DEF $project_dir/build/slice/final.def]]
set top_ir [file normalize [setting TOP_IR $project_dir/build/signoff/evora_apg/ir]]
set slice_ir [file normalize [setting SLICE_IR $project_dir/build/signoff/apg_slice/ir]]
set work_dir [file normalize [setting WORK_DIR $project_dir/build/checks/ir_flat]]
set nets [setting NETS "VDD VSS"]
set limit_pct [setting LIMIT_PCT 2.0]
set source_count [setting SOURCE_COUNT 0]
set judge_only [setting JUDGE_ONLY 0]
set slice_load [setting SLICE_LOAD cells]
# Another corner: TOP_WATTS and SLICE_WATTS name instance power lists of
# scripts/power_corner.tcl, which replace sign-off's typical figures for the
# instances they hold (the standard cells; memories, the PLL and the slice
# blocks keep sign-off's, whose views are typical only), and VOLTS is the
# supply at which the grid is solved and the drop is judged.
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
set inputs [list $top_db $slice_def $top_ir/VDDPLL.log]
foreach net $nets {
  lappend inputs $top_ir/$net.tcl $slice_ir/$net.tcl
}
foreach file [list $top_watts_file $slice_watts_file] {
  if {$file ne ""} {
    lappend inputs $file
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

# voltage files against the limit
# Each copy's worst is the worst node inside its outline (its cells and its
# grid); the spine's is the worst node outside every copy.
proc judge {net supply volts} {
  set file $::work_dir/$net.voltage.csv
  if {![file readable $file]} {
    fail "$net: no voltage file $file"
    return
  }
  set regions {}
  foreach copy $::copies {
    lassign $copy inst name orient xmin ymin xmax ymax
    dict set regions $name [list [expr {$xmin / double($::micron)}] [expr {$ymin / double($::micron)}] \
                              [expr {$xmax / double($::micron)}] [expr {$ymax / double($::micron)}]]
  }
  dict set regions spine {}
  set worst [dict create]
  set channel [open $file]
  gets $channel header
  if {![string match "Instance,Terminal,Layer,X location,Y location,Voltage*" $header]} {
    fail "$net: unknown header in $file: $header"
    close $channel
    return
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
    return
  }
  set overall {}
  dict for {region entry} $regions {
    if {![dict exists $worst $region]} {
      fail "$net: no node in $region"
      continue
    }
    lassign [dict get $worst $region] drop instance layer x y
    if {$overall eq "" || $drop > [lindex $overall 0]} {
      set overall [list $drop $instance $layer $x $y $region]
    }
    set original [expr {[dict exists $::flat_names $instance] ? [dict get $::flat_names $instance] : $instance}]
    set pct [expr {100.0 * $drop / $volts}]
    set verdict [expr {$pct <= $::limit_pct ? "PASS" : "FAIL"}]
    puts [format "%s %s %-24s worst %.3f %% (%.2f mV) at %s %s (%.3f, %.3f) um, limit %.2f %%" \
            $verdict $net $region $pct [expr {1000 * $drop}] $original $layer $x $y $::limit_pct]
    if {$verdict eq "FAIL"} {
      incr ::failures
    }
  }
  lassign $overall drop instance layer x y region
  set original [expr {[dict exists $::flat_names $instance] ? [dict get $::flat_names $instance] : $instance}]
  set pct [expr {100.0 * $drop / $volts}]
  puts [format "%s %s worst %.3f %% (%.2f mV) at %s %s (%.3f, %.3f) um in %s, %d nodes" \
          [expr {$pct <= $::limit_pct ? "PASS" : "FAIL"}] $net $pct [expr {1000 * $drop}] $original $layer $x $y $region $nodes]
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

# VDDPLL is on the top's grid alone, so sign-off's figure is the cells' figure
proc judge_pll {} {
  set channel [open $::top_ir/VDDPLL.log]
  set text [read $channel]
  close $channel
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)\s*%} $text -> pct]} {
    fail "VDDPLL: no drop figure in $::top_ir/VDDPLL.log"
    return
  }
  set source "from the top's sign-off run ($::top_ir/VDDPLL.log)"
  if {$::volts_override ne ""} {
    # The PLL's power is the specification's estimate at every corner, so
    # its current grows as the supply falls, and the drop's share with it.
    set pct [expr {$pct * pow($::signoff_volts / $::volts_override, 2)}]
    set source [format "scaled from the top's sign-off run (%s) by (%s V / %s V) squared, %s" \
      $::top_ir/VDDPLL.log $::signoff_volts $::volts_override "the PLL's power being one estimate at every corner"]
  }
  set verdict [expr {$pct <= $::limit_pct ? "PASS" : "FAIL"}]
  puts [format "%s VDDPLL worst %.3f %% %s, limit %.2f %%" $verdict $pct $source $::limit_pct]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

if {$judge_only} {
  foreach net $nets {
    lassign [dict get $volts_of $net] volts supply
    judge $net $supply $volts
  }
  judge_pll
  finish
}

# instance power from both levels' sign-off runs
set watts_of {}
set ohms_of {}
set sources_of {}
foreach net $nets {
  set top_lists [read_lists $top_ir/$net.tcl {watts ohms sources}]
  set slice_lists [read_lists $slice_ir/$net.tcl {watts}]
  set top_list [dict get $top_lists watts]
  set slice_list [dict get $slice_lists watts]
  foreach {file name} [list $top_watts_file top_list $slice_watts_file slice_list] {
    if {$file eq ""} continue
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

# SLICE_LOAD pins keeps each slice as one instance loaded at its pins, as
# the top's sign-off does, to compare against it.
set copy_of {}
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

} elseif {$slice_load ne "pins"} {
  fail "SLICE_LOAD is cells or pins, not $slice_load"
  finish
}

# top instances by sign-off's names
set top_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $copy_of $name]} {
    dict set top_insts [string map {\\ {}} $name] $name
  }
}

# analysis, one net after another
foreach net $nets {
  lassign [dict get $volts_of $net] volts supply
  set net_object [$block findNet $net]
  dict for {layer ohms} [dict get $ohms_of $net] {
    set layer_object [$tech findLayer $layer]
    if {$layer_object ne "NULL" && $layer_object ne ""} {
      $layer_object setResistance $ohms
    }
  }
  foreach other [$block getNets] {
    switch [$other getSigType] {
      POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
      GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
  }

  # instance power
  lassign [dict get $watts_of $net] top_watts slice_watts
  set total 0.0
  set missing 0
  dict for {name power} $top_watts {
    if {[dict exists $top_insts $name]} {
      set_pdnsim_inst_power -inst [dict get $top_insts $name] -power $power
      set total [expr {$total + $power}]
    }
  }
  dict for {flat_name origin} $copy_of {
    set name [lindex $origin 1]
    if {[dict exists $slice_watts $name]} {
      set_pdnsim_inst_power -inst $flat_name -power [dict get $slice_watts $name]
      set total [expr {$total + [dict get $slice_watts $name]}]
    }
  }
  puts [format "ir_flat: %s power %.4f W set, %d s" $net $total [expr {[clock seconds] - $start}]]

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

  analyze_power_grid -net $net -voltage_file $work_dir/$net.voltage.csv
  puts "ir_flat: $net solved, [expr {[clock seconds] - $start}] s"
  judge $net $supply $volts
}
judge_pll
finish
