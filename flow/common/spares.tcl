# Spare cells: the plan's reader, the groups' sites, the cells and their table
#
# The plan (flow/<level>/spares_plan.txt) holds, one record a line:
#   master <kind> <cell>         the master of a kind (Vt tag included)
#   tie <kind> lo|hi             the level that the kind's inputs are tied to
#   mix <name> <kind>=<count>..  a mix of cells
#   group <name> <mix> <pattern>..  a group, its mix, and the instance-name
#                                patterns of the logic whose placed centroid is its site
# Cells are named spare_<group>_<kind>_<n>. Each group has its own tie cells:
# tielo_0 and tiehi_0 drive the tied inputs (nets spare_<group>_lo and
# spare_<group>_hi), and the others stand free for an ECO.

proc spares_read_plan {path} {
  set plan [dict create masters {} ties {} mixes {} groups {} order {}]
  set channel [open $path]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      master {
        dict set plan masters [lindex $words 1] [lindex $words 2]
      }
      tie {
        dict set plan ties [lindex $words 1] [lindex $words 2]
      }
      mix {
        set counts {}
        foreach word [lrange $words 2 end] {
          if {![regexp {^([a-z0-9]+)=([0-9]+)$} $word -> kind count]} {
            close $channel
            error "spares: $path:$number: '$word' is no kind=count"
          }
          lappend counts $kind $count
        }
        dict set plan mixes [lindex $words 1] $counts
      }
      group {
        dict set plan groups [lindex $words 1] [list [lindex $words 2] [lrange $words 3 end]]
        dict lappend plan order [lindex $words 1]
      }
      default {
        close $channel
        error "spares: $path:$number: unknown record '[lindex $words 0]'"
      }
    }
  }
  close $channel
  dict for {group entry} [dict get $plan groups] {
    set mix [lindex $entry 0]
    if {![dict exists $plan mixes $mix]} {
      error "spares: group $group takes mix $mix, which the plan does not give"
    }
    foreach {kind count} [dict get $plan mixes $mix] {
      if {![dict exists $plan masters $kind]} {
        error "spares: kind $kind has no master in the plan"
      }
      if {$kind ni {tielo tiehi} && ![dict exists $plan ties $kind]} {
        error "spares: kind $kind has no tie level in the plan"
      }
    }
  }
  return $plan
}

# An instance name as the plan's patterns read it: escapes dropped and a bus
# index written <n>, so that gen_col[2] is matched by gen_col<2>.
proc spares_plain_name {name} {
  return [string map {\\ "" [ < ] >} $name]
}

# centroid (um) of the instances whose names match a group's patterns
proc spares_centroid {patterns} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [spares_plain_name [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no instance matches [join $patterns { }]"
  }
  return [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]] $count]
}

# Spans (dbu) that no spare may overlap, by row (the row's lower edge): each
# macro with its halo, every placement blockage, soft ones included (the hold
# strips beside the SRAMs, the top's kept room), every region (which takes its
# own members only) and every fixed cell (taps, the top's pin buffers).
proc spares_obstacles {halo} {
  set block [ord::get_db_block]
  set margin [dbu $halo]
  set rects {}
  set spans [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getType] eq "BLOCK"} {
      lappend rects [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    } elseif {[$inst isFixed]} {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    foreach rect $rects {
      lassign $rect rx1 ry1 rx2 ry2
      if {$ry2 <= $y1 || $ry1 >= $y2} continue
      dict lappend spans $y1 [list $rx1 $rx2]
    }
  }
  return $spans
}

# free x intervals (dbu) of a row, with the row's obstacles taken out
proc spares_free {row obstacles} {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  if {![dict exists $obstacles [$box yMin]]} {
    return $free
  }
  foreach span [dict get $obstacles [$box yMin]] {
    lassign $span rx1 rx2
    set next {}
    foreach part $free {
      lassign $part a b
      if {$rx2 <= $a || $rx1 >= $b} {
        lappend next $part
        continue
      }
      if {$rx1 > $a} {
        lappend next [list $a $rx1]
      }
      if {$rx2 < $b} {
        lappend next [list $rx2 $b]
      }
    }
    set free $next
  }
  return $free
}

# The free spot nearest a point for a cell of a width (dbu): the site-aligned
# lower-left corner, the row and its cost in Manhattan distance.
proc spares_nearest_spot {x y width obstacles} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}] $row]
  }
  set best ""
  foreach pair [lsort -real -index 0 $rows] {
    lassign $pair dy row
    if {$best ne "" && $dy >= [lindex $best 3]} break
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    foreach span [spares_free $row $obstacles] {
      lassign $span a b
      set a [expr {$origin + int(ceil(($a - $origin) / double($site))) * $site}]
      set b [expr {$origin + int(floor(($b - $origin) / double($site))) * $site}]
      if {$b - $a < $width} continue
      set want [expr {$x - $width / 2.0}]
      set left [expr {$origin + int(round(($want - $origin) / double($site))) * $site}]
      set left [expr {max($a, min($left, $b - $width))}]
      set cost [expr {abs($left + $width / 2.0 - $x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 3]} {
        set best [list $left [$box yMin] $row $cost]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free row near ([um $x], [um $y])"
  }
  return $best
}

# the net that clocks most of a group's registers, taken back through a
# clock gate to the ungated net ahead of it
proc spares_group_clock {patterns} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set name [spares_plain_name [$inst getName]]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} continue
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_pin $iterm
        break
      }
    }
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} continue
    dict incr counts [[$clock_pin getNet] getName]
  }
  if {[dict size $counts] == 0} {
    error "spares: no clocked register matches [join $patterns { }]"
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  set net [[ord::get_db_block] findNet $best]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm CLK] getNet]
  }
  return $net
}

# Create every group of the plan. groups_clock is a dict group -> clock net
# (dbNet); a group missing from it takes the clock of its own registers.
# Returns a list of {group x_um y_um anchors clock} records.
proc spares_create {plan halo groups_clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set obstacles [spares_obstacles $halo]
  set placed {}
  foreach group [dict get $plan order] {
    lassign [dict get $plan groups $group] mix patterns
    lassign [spares_centroid $patterns] cx cy anchors
    if {[dict exists $groups_clock $group]} {
      set clock [dict get $groups_clock $group]
    } else {
      set clock [spares_group_clock $patterns]
    }
    set low [odb::dbNet_create $block spare_${group}_lo]
    set high [odb::dbNet_create $block spare_${group}_hi]
    # cells, widest first, each at the free spot nearest the site
    set cells {}
    foreach {kind count} [dict get $plan mixes $mix] {
      set master [$db findMaster [dict get $plan masters $kind]]
      if {$master eq "NULL"} {
        error "spares: no master [dict get $plan masters $kind]"
      }
      for {set n 0} {$n < $count} {incr n} {
        lappend cells [list $kind $n $master [$master getWidth]]
      }
    }
    set cells [lsort -integer -decreasing -index 3 $cells]
    # one free site east of each, as the placement padding asks
    foreach cell $cells {
      lassign $cell kind n master width
      set name spare_${group}_${kind}_$n
      set inst [odb::dbInst_create $block $master $name]
      set site_width [dbu 0.054]
      lassign [spares_nearest_spot [dbu $cx] [dbu $cy] [expr {$width + $site_width}] $obstacles] x y row
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict lappend obstacles $y [list $x [expr {$x + $width + $site_width}]]
      # inputs tied, the clock on the group's clock net, outputs open
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock
        } elseif {[$iterm isInputSignal]} {
          if {[dict get $plan ties $kind] eq "hi"} {
            $iterm connect $high
          } else {
            $iterm connect $low
          }
        }
      }
      if {$kind eq "tielo" && $n == 0} {
        [spares_output $inst] connect $low
      }
      if {$kind eq "tiehi" && $n == 0} {
        [spares_output $inst] connect $high
      }
      # Registers stay free for the clock tree; everything else is fixed
      # against the repairs.
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    foreach net [list $low $high] {
      if {[$net getFirstOutput] eq "NULL" && [llength [$net getITerms]] > 0} {
        error "spares: group $group ties inputs to [$net getName], but the plan gives it no tie cell"
      }
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      } else {
        $net setDoNotTouch 1
      }
    }
    lappend placed [list $group $cx $cy $anchors [$clock getName]]
  }
  return $placed
}

proc spares_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "spares: [$inst getName] has no output"
}

# The table of every spare (spares.tsv) and of every group (spare_groups.tsv)
# from the open database, with the plan's groups in order.
proc spares_write_tables {plan directory} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> group kind n]} continue
    dict lappend members $group [list $kind $n $inst]
  }
  set table [open $directory/spares.tsv w]
  puts $table [join {group instance kind master x_um y_um inputs output} \t]
  set summary [open $directory/spare_groups.tsv w]
  puts $summary [join {group x_um y_um cells area_um2 clock kinds} \t]
  foreach group [dict get $plan order] {
    if {![dict exists $members $group]} {
      error "spares: group $group has no cells in the database"
    }
    set cells [lsort -dictionary -index 0 [lsort -integer -index 1 [dict get $members $group]]]
    set sum_x 0.0
    set sum_y 0.0
    set area 0.0
    set clock "-"
    set kinds [dict create]
    foreach cell $cells {
      lassign $cell kind n inst
      set master [$inst getMaster]
      set box [$inst getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      dict incr kinds $kind
      set inputs {}
      set output "-"
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
        if {[$iterm isOutputSignal]} {
          set output "[$mterm getName]=$net_name"
        } else {
          lappend inputs "[$mterm getName]=$net_name"
          if {[$mterm getSigType] eq "CLOCK"} {
            set clock $net_name
          }
        }
      }
      if {$inputs eq ""} {
        set inputs "-"
      }
      puts $table [join [list $group [$inst getName] $kind [$master getName] [format %.3f $x] [format %.3f $y] \
        [join $inputs ,] $output] \t]
    }
    set count [llength $cells]
    set kind_list {}
    dict for {kind k} $kinds {
      lappend kind_list $kind=$k
    }
    puts $summary [join [list $group [format %.1f [expr {$sum_x / $count}]] [format %.1f [expr {$sum_y / $count}]] \
      $count [format %.3f $area] $clock [join $kind_list ,]] \t]
  }
  close $table
  close $summary
}
