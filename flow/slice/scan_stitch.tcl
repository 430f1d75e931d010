# Scan chains stitched by location after global placement

source [file dirname [info script]]/../common/layout.tcl
load_checkpoint 3_global_place
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4

# clock domain of a register: the port its clock comes from, through clock
# gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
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

# A synchronizer's first stage (meta_q of apg_sync) must not end a chain,
# or the scan output would carry its metastable value across the edge.
proc first_sync_stage {inst} {
  return [string match *meta_q* [$inst getName]]
}

# registers by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan: no clock source found for [$inst getName]"
  }
  dict lappend domains $root $inst
}

# chains by domain, in proportion to its registers, at least one each
# No chain crosses a clock domain, since the test clock reaches each domain
# through its own mux.
set total 0
dict for {root insts} $domains {
  incr total [llength $insts]
}
if {[dict size $domains] > $chain_count} {
  error "scan: [dict size $domains] clock domains for $chain_count chains"
}
set shares [dict create]
set given 0
dict for {root insts} $domains {
  set share [expr {max(1, int(floor($chain_count * [llength $insts] / double($total))))}]
  dict set shares $root $share
  incr given $share
}
while {$given < $chain_count} {
  set best ""
  dict for {root insts} $domains {
    if {$best eq "" || [llength $insts] / double([dict get $shares $root]) > \
        [llength [dict get $domains $best]] / double([dict get $shares $best])} {
      set best $root
    }
  }
  dict incr shares $best
  incr given
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Order a strip of registers: columns of a width that balances the climb
# against the sideways steps, an even count so that the chain comes back
# down, alternately up and down.
proc serpentine {insts} {
  set points {}
  foreach inst $insts {
    lassign [location $inst] x y
    lappend points [list $x $y $inst]
  }
  set points [lsort -real -index 0 $points]
  set x_min [lindex $points 0 0]
  set x_max [lindex $points end 0]
  set width [expr {max(1.0, $x_max - $x_min)}]
  set height [um [[[ord::get_db_block] getDieArea] dy]]
  set column_width [expr {sqrt(3.0 * $width * $height / max(1, [llength $points]))}]
  set columns [expr {max(2, 2 * int(round($width / $column_width / 2.0)))}]
  set column_width [expr {$width / $columns}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set low [expr {$x_min + $column * $column_width}]
    set high [expr {$low + $column_width}]
    set members {}
    foreach point $points {
      set x [lindex $point 0]
      if {($x >= $low && $x < $high) || ($column == $columns - 1 && $x >= $low)} {
        lappend members $point
      }
    }
    if {$column % 2 == 0} {
      set members [lsort -real -increasing -index 1 $members]
    } else {
      set members [lsort -real -decreasing -index 1 $members]
    }
    foreach point $members {
      lappend order [lindex $point 2]
    }
  }
  return $order
}

set chains {}
dict for {root insts} $domains {
  set share [dict get $shares $root]
  set sorted {}
  foreach inst $insts {
    lappend sorted [list [lindex [location $inst] 0] $inst]
  }
  set sorted [lsort -real -index 0 $sorted]
  set count [llength $sorted]
  for {set part 0} {$part < $share} {incr part} {
    set first [expr {$part * $count / $share}]
    set last [expr {($part + 1) * $count / $share - 1}]
    set strip {}
    foreach pair [lrange $sorted $first $last] {
      lappend strip [lindex $pair 1]
    }
    set order [serpentine $strip]
    if {[first_sync_stage [lindex $order end]]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![first_sync_stage [lindex $order $index]]} break
      }
      set swap [lindex $order $index]
      lset order $index [lindex $order end]
      lset order end $swap
    }
    lappend chains [list $root $order]
  }
}

# stitch
# Each chain takes one vertical strip of the slice, so that it starts and
# ends at the spine edge, where its pins are. SDFH has only QN, so every stage
# inverts; scan_chains.txt gives the order and the stage count for the shift
# simulation. The scan output takes a buffer in place of the tie cell that
# synthesis put on the port, beside the last register of its chain.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$primary_tag]
set report [open $build_dir/4_scan_stitch.rpt w]
set chain_list [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain root order
  set in_port [$block findBTerm scan_in\[$index\]]
  set out_port [$block findBTerm scan_out\[$index\]]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: ports scan_in\[$index\] and scan_out\[$index\] are needed"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$index\]]
    $in_port connect $net
  }
  set length 0.0
  set previous [location $in_port]
  puts $chain_list "chain $index clock $root stages [llength $order] in scan_in\[$index\] out scan_out\[$index\]"
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
    lassign [location $inst] x y
    set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    set previous [list $x $y]
    puts $chain_list "  [$inst getName]"
  }
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block scan_out\[$index\]]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign $previous x y
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  lassign [location $out_port] out_x out_y
  set length [expr {$length + abs($x - $out_x) + abs($y - $out_y)}]
  puts $report [format "chain %d  clock %-8s %6d registers  %8.0f um" $index $root [llength $order] $length]
  incr index
}
close $chain_list
close $report

save_checkpoint 4_scan_stitch
