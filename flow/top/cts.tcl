# Clock trees: the pclk trunk by hand, leaf trees by the tree builder, spine leaves balanced to the slices

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/budget_bound.tcl
source [file dirname [info script]]/clock_tree.tcl
load_top_checkpoint 5_place
set block [ord::get_db_block]
set db [ord::get_db]

set leaf_buffers {}
foreach size {4 8 12} {
  lappend leaf_buffers BUFx${size}_ASAP7_75t_$primary_tag
}
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_$primary_tag]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_$primary_tag]
set delay_master [$db findMaster BUFx2_ASAP7_75t_$primary_tag]

# geometry, by query
# Columns by the north slice of each pair; the spine between the slice rows.
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "apg_slice" && [regexp {gen_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
set columns [expr {[dict size $slices] / 2}]
set column_centre {}
for {set column 0} {$column < $columns} {incr column} {
  lassign [box_um [dict get $slices [expr {2 * $column}]]] x1 spine_top x2
  lappend column_centre [expr {($x1 + $x2) / 2}]
}
set spine_y [lindex [box_um [dict get $slices 1]] 3]
set spine_middle [expr {($spine_y + $spine_top) / 2}]
set spine_low [expr {$spine_y + ($spine_top - $spine_y) / 8}]
set array_x1 [lindex [box_um [dict get $slices 0]] 0]
set array_x2 [lindex [box_um [dict get $slices [expr {2 * $columns - 1}]]] 2]
set array_width [expr {$array_x2 - $array_x1}]

proc group_box {name} {
  set group [[ord::get_db_block] findGroup $name]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# a buffer placed at (x, y), driven by a net; returns its output net
proc add_buffer {name master x y input group_name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  if {$group_name ne ""} {
    [$block findGroup $group_name] addInst $inst
  }
  return $output
}

# pclk root and its sinks
# The mux at the PLL's CLKOUT pin is the root. Each sink is sorted into the
# group whose tap will feed it: a slice by its column, a register by its
# region, a clock gate by where it stands, and pclk_out, through the port
# buffer that placement gave it, with the west end.
set mux [$block findInst u_clk.u_pclk_mux.u_mux]
set root_net [[$mux findITerm Y] getNet]
lassign [box_um $mux] mux_x1 mux_y1 mux_x2 mux_y2
set west_x2 [lindex [group_box west] 2]
set out_port [$block findBTerm pclk_out]
set out_buffer ""
if {[$out_port getNet] ne $root_net} {
  set out_buffer [[[$out_port getNet] getFirstOutput] getInst]
}
set sinks [dict create]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {$inst eq $out_buffer} continue
  if {[[$inst getMaster] getName] eq "apg_slice"} {
    regexp {gen_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict lappend sinks slice[expr {$index / 2}] $iterm
    continue
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set name [$group getName]
    # The west end's port regions hang on the west end's leaf, except the
    # fail link's output registers: on that leaf, whose mean they don't set,
    # they came about 40 ps (FF) after the mean, and shift-mode hold from
    # fail_ready missed by 13 ps. On a leaf of their own they are balanced
    # like every other group.
    if {[string match west_* $name] && $name ne "west_fail"} {
      set name west
    }
  } elseif {[regexp {^spare_[a-z0-9]+_dff_[0-9]+$} [$inst getName]]} {
    # A spare register hangs on the leaf of the region nearest to it, as
    # the registers of the logic beside it do.
    lassign [box_um $inst] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set nearest ""
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        set dx [expr {max(0.0, max([um [$box xMin]] - $x, $x - [um [$box xMax]]))}]
        set dy [expr {max(0.0, max([um [$box yMin]] - $y, $y - [um [$box yMax]]))}]
        if {$nearest eq "" || $dx + $dy < $nearest_distance} {
          set nearest [$region getName]
          set nearest_distance [expr {$dx + $dy}]
        }
      }
    }
    set name $nearest
    if {[string match west_* $name] && $name ne "west_fail"} {
      set name west
    }
  } else {
    lassign [box_um $inst] x
    if {$x < $array_x1 - 20.0} {
      set name west
    } elseif {abs($x - $mux_x1) < 20.0} {
      set name pll_interface
    } else {
      set name column[expr {min($columns - 1, max(0, int(($x - $array_x1) / ($array_width / $columns))))}]
    }
  }
  dict lappend sinks $name $iterm
}

# trunk
# A root buffer beside the mux drives the two quarter points of the slice
# array (W/4 and 3W/4) and the repeater line to the west end. The keep-out
# leaves no room for cells at mid-array, so the root stands west of it and
# the east quarter branch is the longer by the keep-out's width.
set trunk [add_buffer pclk_root $trunk_master [expr {$mux_x1 - 2.0}] $mux_y1 $root_net pll_interface]
set quarter_west [add_buffer pclk_quarter_west $trunk_master \
  [expr {$array_x1 + $array_width / 4}] $spine_middle $trunk ""]
set quarter_east [add_buffer pclk_quarter_east $trunk_master \
  [expr {$array_x1 + 3 * $array_width / 4}] $spine_middle $trunk ""]

# column taps
# Each tap stands at the middle of its column, halfway between the pclk pins
# of the north and south slices, which it drives directly.
set tap_nets [dict create]
for {set column 0} {$column < $columns} {incr column} {
  set x [lindex $column_centre $column]
  set quarter [expr {$x < $array_x1 + $array_width / 2 ? $quarter_west : $quarter_east}]
  set net [add_buffer pclk_tap_$column $tap_master $x $spine_middle $quarter column$column]
  foreach iterm [dict get $sinks slice$column] {
    $iterm disconnect
    $iterm connect $net
  }
  dict set tap_nets column$column $net
}

# west end
# Repeaters about every 100 um along the spine's south quarter, outside the
# column regions, to the west tap; pclk_out leaves from there.
set net $trunk
set x [expr {$mux_x1 - 100.0}]
set index 0
set repeaters {}
while {$x > $west_x2 + 50.0} {
  set net [add_buffer pclk_west_repeater_$index $tap_master $x $spine_low $net ""]
  lappend repeaters [list $x $net]
  set x [expr {$x - 100.0}]
  incr index
}
set west_tap [add_buffer pclk_tap_west $tap_master [expr {$west_x2 - 4.0}] $spine_middle $net west]
if {$out_buffer ne ""} {
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $west_tap
} else {
  $out_port disconnect
  $out_port connect $west_tap
}
dict set tap_nets west $west_tap
dict set tap_nets west_fail $west_tap
dict set tap_nets pll_interface $trunk

# The fail link's gap registers, between the west end and column 0, take the
# nearest repeater of that line as their tap.
lassign [group_box fail_gap] gap_x1 gap_y1 gap_x2
set gap_x [expr {($gap_x1 + $gap_x2) / 2}]
set gap_tap ""
foreach repeater $repeaters {
  lassign $repeater x net
  if {$gap_tap eq "" || abs($x - $gap_x) < abs([lindex $gap_tap 0] - $gap_x)} {
    set gap_tap $repeater
  }
}
if {$gap_tap eq ""} {
  error "cts: no repeater of the west line for the fail link's gap registers"
}
dict set tap_nets fail_gap [lindex $gap_tap 1]

# leaves
# Every group's registers and clock gates hang on a leaf net of their own,
# whose driver starts the delay that balances them to the slices.
set leaf_nets {}
dict for {name iterms} $sinks {
  if {[string match slice* $name]} continue
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [box_um [$iterm getInst]] x1 y1
    lappend xs $x1
    lappend ys $y1
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set net [add_buffer pclk_leaf_$name [$db findMaster [lindex $leaf_buffers end]] $x $y \
    [dict get $tap_nets $name] $name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend leaf_nets $net
}

# clock gates beside their registers
# Placement leaves a clock gate where its enable logic pulls it. In the west
# end, gates at the west region's east edge drove fail-link output registers
# in the port region 27 um away; the gated branch's wire put those registers
# 50 ps after the rest of their leaf and set the flat pclk skew (122.1 ps at
# SS against 120). Each gate on a leaf whose registers' centre lies more than
# 5 um away moves there, into its registers' placement group, before the
# leaf trees are built; the legaliser then finds it a site.
set gates_moved 0
foreach net $leaf_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set xs {}
    set ys {}
    set groups {}
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      lassign [box_um [$sink getInst]] x1 y1 x2 y2
      lappend xs [expr {($x1 + $x2) / 2}]
      lappend ys [expr {($y1 + $y2) / 2}]
      set group [[$sink getInst] getGroup]
      dict incr groups [expr {$group eq "NULL" ? "" : [$group getName]}]
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [box_um $gate] gx1 gy1 gx2 gy2
    if {hypot($x - ($gx1 + $gx2) / 2, $y - ($gy1 + $gy2) / 2) <= 5.0} continue
    # the registers' most common group, or none
    set group_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $groups] 0]
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] removeInst $gate
    }
    if {$group_name ne ""} {
      [$block findGroup $group_name] addInst $gate
    }
    $gate setLocation [dbu $x] [dbu $y]
    incr gates_moved
  }
}
puts "cts: $gates_moved clock gates moved beside their registers"

# clock gates behind the leaves, and the other clocks' roots
proc gated_nets {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend found [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}
set aclk_root [[[$block findInst u_clk.u_aclk_mux.u_mux] findITerm Y] getNet]
set refclk_root [[$block findBTerm refclk] getNet]
set gated [concat [gated_nets $leaf_nets] [gated_nets [list $aclk_root]]]
set tree_nets [concat $leaf_nets $gated [list $aclk_root $refclk_root]]
set gate_leaf [dict create]
foreach net $leaf_nets {
  foreach gate_net [gated_nets [list $net]] {
    dict set gate_leaf [$gate_net getName] $net
  }
}
detailed_placement

# leaf trees
set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -buf_list $leaf_buffers \
  -root_buf [lindex $leaf_buffers end]
repair_clock_nets
detailed_placement

# gated branches balanced against the free ones
# The tree builder balances a gate's clock pin with the registers beside it,
# so its registers see the gate and the root buffer of its own tree late, 50
# to 85 ps after the free registers of the same leaf. A gate whose registers
# come more than 25 ps after the mean of its leaf's free registers takes its
# clock from the input of the tree buffer that feeds it, one buffer earlier,
# until it is within that or reaches the leaf's own driver.
proc tree_sinks {net gated_too} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gated_too} {
        lappend pins {*}[tree_sinks [[$inst findITerm GCLK] getNet] 1]
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend pins {*}[tree_sinks [[$inst findITerm Y] getNet] $gated_too]
    } else {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
proc mean_of {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}
# A step that leaves the registers further from the mean than before, early
# instead of late, is taken back: one buffer is about 40 ps at SS, and a
# gate on the west end's leaf that stepped from 26 ps late had its
# registers 50 ps early once routed, the earliest of the whole tree.
proc gate_offset {gate_net_name} {
  global gate_leaf
  set gate_net [[ord::get_db_block] findNet $gate_net_name]
  expr {[mean_of [tree_sinks $gate_net 1]] - [mean_of [tree_sinks [dict get $gate_leaf $gate_net_name] 0]]}
}
estimate_parasitics -placement
set gates_raised 0
set gates_kept 0
set settled [dict create]
for {set round 0} {$round < 4} {incr round} {
  set raised 0
  dict for {gate_net_name leaf} $gate_leaf {
    if {[dict exists $settled $gate_net_name]} continue
    set gate_net [$block findNet $gate_net_name]
    set gate [[$gate_net getFirstOutput] getInst]
    set clock_pin [$gate findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    if {[string match pclk_* [[$driver getInst] getName]]} continue
    set late [gate_offset $gate_net_name]
    if {$late <= 25.0} continue
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    if {abs([gate_offset $gate_net_name]) >= abs($late)} {
      $clock_pin disconnect
      $clock_pin connect $old_net
      estimate_parasitics -placement
      dict set settled $gate_net_name 1
      incr gates_kept
      continue
    }
    incr raised
  }
  if {!$raised} break
  incr gates_raised $raised
}
puts "cts: $gates_raised steps up the tree for clock gates, $gates_kept steps taken back"

# balance
# A slice's flops see pclk its own tree's delay (the timing view's
# max_clock_tree_path) after its pin, so each group of spine registers gets
# delay buffers ahead of its leaf tree until its mean arrival meets the mean
# of its slices' flops, or of all slices' flops for the west end and the PLL
# interface.
set slice_delay [slice_tree_delay max]

set slice_pins [dict create]
for {set column 0} {$column < $columns} {incr column} {
  set pins {}
  foreach iterm [[dict get $tap_nets column$column] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "apg_slice"} {
      lappend pins [get_pins "[$inst getName]/pclk"]
    }
  }
  dict set slice_pins column$column $pins
}
set all_slice_pins [concat {*}[dict values $slice_pins]]

# a delay buffer ahead of an input pin, in the group of the pin's cell
proc add_delay {iterm name} {
  global delay_master
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $delay_master $name]
  lassign [box_um [$iterm getInst]] x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  if {[[$iterm getInst] getGroup] ne "NULL"} {
    [[$iterm getInst] getGroup] addInst $inst
  }
  set input [$iterm getNet]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  $iterm disconnect
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $iterm connect $output
}

# clock gates whose registers come early
# A gate whose registers come more than 20 ps before its leaf's free
# registers takes delay buffers at its clock pin, one at a time, while each
# brings them nearer.
set gates_delayed 0
dict for {gate_net_name leaf} $gate_leaf {
  set gate [[[$block findNet $gate_net_name] getFirstOutput] getInst]
  for {set index 0} {$index < 4} {incr index} {
    set offset [gate_offset $gate_net_name]
    if {$offset >= -20.0} break
    set name pclk_gate_delay_${gates_delayed}
    add_delay [$gate findITerm CLK] $name
    detailed_placement
    estimate_parasitics -placement
    if {abs([gate_offset $gate_net_name]) >= abs($offset)} {
      set buffer [$block findInst $name]
      set output [[$buffer findITerm Y] getNet]
      set input [[$buffer findITerm A] getNet]
      [$gate findITerm CLK] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      [$gate findITerm CLK] connect $input
      estimate_parasitics -placement
      break
    }
    incr gates_delayed
  }
}
puts "cts: $gates_delayed delay buffers ahead of early clock gates"

# Each group below its target takes delay buffers ahead of its leaf driver,
# one at a time, until it comes within 10 ps; returns the largest excess of
# a group that lies above its target.
proc balance_groups {round_name} {
  global leaf_nets slice_pins all_slice_pins slice_delay block balance
  set excess 0.0
  foreach net $leaf_nets {
    set name [string range [$net getName] 10 end-4]
    set driver [[$block findInst pclk_leaf_$name] findITerm A]
    set pins [register_clock_pins $net]
    set targets [expr {[dict exists $slice_pins $name] ? [dict get $slice_pins $name] : $all_slice_pins}]
    set added 0
    for {set index 0} {$index < 40} {incr index} {
      set target [expr {[mean_arrival $targets] + $slice_delay}]
      set spine [mean_arrival $pins]
      if {$spine >= $target - 10.0} break
      add_delay $driver pclk_delay_${name}_${round_name}_$index
      incr added
      detailed_placement
      estimate_parasitics -placement
    }
    set excess [expr {max($excess, $spine - $target)}]
    puts $balance [format "%-8s %-16s %10.1f %10.1f %8d" $round_name $name $target $spine $added]
  }
  return $excess
}

# a trunk buffer ahead of a set of input pins that share one net
proc add_trunk_delay {pins name near} {
  global trunk_master
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $trunk_master $name]
  lassign [box_um $near] x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  if {[$near getGroup] ne "NULL"} {
    [$near getGroup] addInst $inst
  }
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect [[lindex $pins 0] getNet]
  [$inst findITerm Y] connect $output
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  detailed_placement
  estimate_parasitics -placement
}

set balance [open $build_dir/6_cts.balance.rpt w]

# The east quarter's branch is the longer (it passes the keep-out), so the
# west quarter takes trunk buffers ahead of it until the slices of both
# halves see pclk within 10 ps of each other.
set west_slices {}
set east_slices {}
for {set column 0} {$column < $columns} {incr column} {
  if {[lindex $column_centre $column] < $array_x1 + $array_width / 2} {
    lappend west_slices {*}[dict get $slice_pins column$column]
  } else {
    lappend east_slices {*}[dict get $slice_pins column$column]
  }
}
set quarter_added 0
for {set index 0} {$index < 6} {incr index} {
  set difference [expr {[mean_arrival $east_slices] - [mean_arrival $west_slices]}]
  if {abs($difference) <= 10.0} break
  set late [expr {$difference > 0 ? "east" : "west"}]
  set early [expr {$difference > 0 ? "west" : "east"}]
  set quarter [$block findInst pclk_quarter_$early]
  add_trunk_delay [list [$quarter findITerm A]] pclk_quarter_${early}_delay_$index $quarter
  incr quarter_added
}
puts $balance [format "quarter points: %d trunk buffers, slices east less west %.1f ps" $quarter_added \
  [expr {[mean_arrival $east_slices] - [mean_arrival $west_slices]}]]

puts $balance [format "%-8s %-16s %10s %10s %8s" round group "target" "spine" "buffers"]
set excess [balance_groups first]

# The west end's line of repeaters can leave it later than its target; the
# columns and their slices then take the same delay on the trunk, ahead of
# both quarter points, and the groups are balanced again.
# The pins are the heads of both quarter branches on the root's net: the
# quarter buffer itself, or the first of the delay buffers that the early
# quarter took above. Taken at the quarter buffers instead, both branches
# would pass the early one's delay buffers, and the late one would come that
# much later still (35 ps at SS).
# The clock net repair can have put a buffer of its own at a branch's head.
set quarter_pins {}
foreach side {west east} {
  set head [[$block findInst pclk_quarter_$side] findITerm A]
  while {[$head getNet] ne $trunk} {
    set driver [[$head getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      error "cts: the $side quarter branch does not reach the root's net through buffers"
    }
    set head [[$driver getInst] findITerm A]
  }
  lappend quarter_pins $head
}
set west_pins [register_clock_pins [$block findNet pclk_leaf_west_out]]
set trunk_added 0
while {$excess > 10.0 && $trunk_added < 10} {
  add_trunk_delay $quarter_pins pclk_trunk_delay_$trunk_added [$block findInst pclk_root]
  incr trunk_added
  set excess [expr {[mean_arrival $west_pins] - [mean_arrival $all_slice_pins] - $slice_delay}]
}
puts $balance "trunk delay buffers ahead of the quarter points: $trunk_added"
balance_groups second

# The trunk, the delays and the leaf trees stay as balanced.
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  set output [get_pins -quiet "[$inst getName]/Y"]
  if {$output ne "" && [sta::is_clock $output]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# setup repair on the built tree
# Setup is repaired with the functional constraints alone; the test modes,
# at twelve times the period, are loaded after it. In a trial with the
# functional and shift modes
# loaded, the repair left the functional paths that shift-mode hold misses
# pass through at their slack, and ended 53 ps short; with the functional
# mode alone it ended 24 ps over.
read_top_constraints 1
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# test clock
# In shift mode tclk reaches the aclk registers through the mux at the west
# end, but the pclk registers through the mux at the PLL and then the trunk,
# so at the west end the pclk registers see it two lines of about 450 um
# later. The crossings and the ports meet both domains there, so tclk takes
# the same way to the aclk mux: a line of repeaters along the spine's north
# quarter to the pclk mux, and from its end a second line back west, with
# repeaters where the trunk's west line has them. The shared line then
# counts once in every check between the two domains, and the two lines'
# wires are estimated alike. Functional clocks pass neither line. The
# buffers that repair had put on tclk are removed first.
set aclk_mux [$block findInst u_clk.u_aclk_mux.u_mux]
set tclk_ends [list [$mux findITerm B1] [$aclk_mux findITerm B1]]
set tclk_net [[$block findBTerm tclk] getNet]
set old_buffers {}
set nets [list $tclk_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {$iterm ni $tclk_ends} {
      error "cts: tclk reaches [$inst getName], not only the two clock muxes"
    }
  }
}
foreach iterm $tclk_ends {
  $iterm disconnect
}
set old_nets [lmap inst $old_buffers {[$inst findITerm Y] getNet}]
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

set tclk_y [expr {$spine_top - ($spine_top - $spine_y) / 8}]
set net $tclk_net
set x [expr {$west_x2 + 50.0}]
set index 0
while {$x < $mux_x1 - 50.0} {
  set net [add_buffer tclk_east_$index $tap_master $x $tclk_y $net ""]
  set x [expr {$x + 100.0}]
  incr index
}
[lindex $tclk_ends 0] connect $net
set index 0
foreach repeater $repeaters {
  set net [add_buffer tclk_west_$index $tap_master [lindex $repeater 0] [expr {$tclk_y - 2.0}] $net ""]
  incr index
}
[lindex $tclk_ends 1] connect $net
detailed_placement

# The aclk tree and the pclk trunk's west end still differ, so the earlier
# of the two muxes takes delay buffers at its tclk input until the aclk
# registers' mean arrival of tclk lies within 10 ps of the west end's pclk
# registers', at the slow corner.
proc tclk_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene shift_slow -digits 3 $pin]
    if {![regexp {\(tclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "cts: no tclk arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

read_test_constraints -placement
set aclk_pins [register_clock_pins $aclk_root]
set west_pins [register_clock_pins [$block findNet pclk_leaf_west_out]]
set tclk_added 0
for {set index 0} {$index < 40} {incr index} {
  set gap [expr {[tclk_arrival $aclk_pins] - [tclk_arrival $west_pins]}]
  if {abs($gap) <= 10.0} break
  if {$gap < 0} {
    add_delay [lindex $tclk_ends 1] tclk_delay_aclk_$index
  } else {
    add_delay [lindex $tclk_ends 0] tclk_delay_pclk_$index
  }
  incr tclk_added
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts $balance [format "tclk: %d delay buffers, aclk registers less the west end's pclk registers %.1f ps" \
  $tclk_added [expr {[tclk_arrival $aclk_pins] - [tclk_arrival $west_pins]}]]
close $balance
foreach inst [$block getInsts] {
  if {[string match tclk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# electrical repair on the built tree
# Setup repair's new drivers keep the same 20% of slew in hand as at
# placement.
read_top_constraints 1
estimate_parasitics -placement
repair_design -slew_margin 20
detailed_placement

# hold repair
# The functional and both test modes are timed, so it covers the chains and
# the paths between the aclk and pclk registers that tclk clocks in shift and
# capture. Hold keeps 15 ps in hand, as in the slice.
# The PHY inputs' budget bounds the padding (budget_bound.tcl): unbounded, an
# east copy's input took an HB4xp67 and 504.4 ps at SS against 480.
read_top_constraints 1
read_test_constraints -placement
budget_bound_apply
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

estimate_parasitics -placement
read_top_constraints 1
save_top_checkpoint 6_cts
report_stage 6_cts
report_test_modes $build_dir/6_cts.rpt
report_clock_skew -digits 1 >> $build_dir/6_cts.rpt
report_clock_latency -include_internal_latency -digits 1 > $build_dir/6_cts.latency.rpt
