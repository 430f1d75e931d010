# ECO of the routed top: balances the pclk tree and repairs what still misses setup or hold on the extracted wires,
# routes again only the nets that the round touched, and reports every change; with nothing to do it passes the
# routed layout on unchanged
#
# It is the round of the ECO recipe for a routed database: the routed checkpoint with its extracted parasitics in
# every scene, the fillers taken out, an incremental global route opened, the repair, a detailed placement that
# moves only new and resized cells, the wires of every net whose pins changed or moved destroyed, the global route
# closed, detailed routing, fill, extraction and timing again. The stage fails, with its reason, when an input is
# missing, when anything still misses after the round, or when the router leaves a violation. Cells that the repair
# placed anew (buffers it moved along a path) are listed as moved, and their nets routed again too.
#
# Environment, beside the layout stages' own (session.tcl): ECO_EXTRA_SDC, a file sourced in functional mode after
# the constraints each time they are read, for a demonstration on tighter constraints (never in the flow);
# ECO_HOLD_MARGIN, the hold slack in ps that the repair aims at (default 10, since ends repaired to 5 on estimated
# wires read 2.3 ps once extracted, under the floor); ECO_HOLD_FLOOR, a hold slack in ps under
# which an end counts as missing (default 3, since sign-off read a repaired end 3 ps under the flow's own figure); ECO_SETUP_MARGIN, a setup slack in ps under
# which an end counts as missing (default 0, a miss), for trials of a round that buys margin rather than mends;
# ECO_SLEW_MARGIN, the percent of each pin's slew limit that the slew round keeps in hand (default 10).
#
# Slew is judged with the case analysis of every port taken off. Each mode holds scan_en and test_mode constant, and
# the timer then gives their nets no slew at all (0 ps at a driver, only the wire's own at its loads), so the layout
# stages never see them; but they switch when the tester changes mode, and sign-off's timer gives them their slew
# under the same constraints. On the routed top of 1c30fac these trees, buffered for load by HB3xp67 delay cells,
# read 425.7 ps at rebuffer66/A here and 363.2 ps at sign-off, against 320. The slew round resizes the driver of
# every pin over the limit less the margin: a delay cell becomes a BUFx4f, a buffer the next one up, until all meet.

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/budget_bound.tcl
source [file dirname [info script]]/clock_tree.tcl

set stage_in 7_route
set stage_out 8_eco
set extra_sdc [expr {[info exists ::env(ECO_EXTRA_SDC)] ? $::env(ECO_EXTRA_SDC) : ""}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10.0}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set hold_floor [expr {[info exists ::env(ECO_HOLD_FLOOR)] ? $::env(ECO_HOLD_FLOOR) : 3.0}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10.0}]
if {![string is double -strict $slew_margin] || $slew_margin < 0 || $slew_margin >= 100} {
  error "eco: ECO_SLEW_MARGIN must be a percent from 0 to under 100, not $slew_margin"
}
set scenes {slow fast shift_slow shift_fast capture_slow capture_fast}

foreach file [concat [list $build_dir/$stage_in.odb $build_dir/$stage_in.def $build_dir/$stage_in.v \
  $build_dir/$stage_in.spef $rcx_rules] [expr {$extra_sdc ne "" ? [list $extra_sdc] : {}}]] {
  if {![file readable $file]} {
    error "eco: can't read $file"
  }
}

load_top_checkpoint $stage_in 1
set block [ord::get_db_block]

# constraints of the three modes, with the extra file if given; the test modes' scenes are made by the first call
proc eco_constraints {} {
  read_top_constraints 1
  if {$::extra_sdc ne ""} {
    puts "eco: extra constraints $::extra_sdc"
    source $::extra_sdc
  }
  read_test_constraints
}

# parasitics: the routed stage's extraction, read into each scene as sign-off does
proc eco_parasitics {spef} {
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

# ports under case analysis in a constraints file: a set_case_analysis that isn't a 0 or 1 on one named port
# stops the stage, since a port left out would go unjudged
proc eco_case_ports {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set ports {}
  foreach line $lines {
    if {![regexp {^\s*set_case_analysis\M} $line]} continue
    if {![regexp {^\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?([A-Za-z_]\w*)\}?\]\s*(;\s*)?(#.*)?$} $line -> port]} {
      error "eco: can't read the case analysis in $file: [string trim $line]"
    }
    lappend ports $port
  }
  return [lsort -unique $ports]
}
set case_ports [dict create func [eco_case_ports $sdc_file] shift [eco_case_ports $shift_sdc_file] \
  capture [eco_case_ports $capture_sdc_file]]

eco_constraints
define_process_corner -ext_model_index 0 $rcx_rules
eco_parasitics $build_dir/$stage_in.spef
eco_constraints

# pclk tree balance on the extracted wires
# The tree stage balances the quarter branches, the spine's leaves and their
# clock gates on wires estimated from the placement, which read the long
# trunk branches 20 to 40 ps slower than they are routed, the more so the
# longer the branch: routed, the east half's slices saw pclk 16 ps before
# the west half's, while the PLL interface's leaf, all short wires, came
# last. The flat skew, judged with OCV, grows with that spread. So the
# routed tree is balanced again here, in this order:
# - the quarter branch whose slices see pclk earlier takes delay buffers at
#   its head, where it parts from the other, until both halves' slice pins
#   are within the tolerance (10 ps, about half the least step, so that a
#   balanced tree asks for no step);
# - each spine leaf is set against the middle of its slices' flops (the
#   pins' mean plus the mean of the view's min_ and max_clock_tree_path):
#   one more than the tolerance early takes delay buffers ahead of its leaf
#   driver, one later takes out the tree stage's delay buffers there, each
#   step only while it brings the leaf nearer;
# - a clock gate whose registers come more than the tolerance before that
#   middle takes delay buffers at its clock pin, in the same way.
# Arrivals are the slow corner's with the functional constraints' derate.
set clock_tolerance 10.0
# BUFx2 in three threshold voltages: steps of a few ps between them
set clock_delay_cells [lmap tag {SL L R} { string cat BUFx2_ASAP7_75t_ $tag }]
proc pclk_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(pclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no pclk arrival at [get_full_name $pin]"
  }
  return $late
}
proc pclk_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pclk_arrival $pin]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# nets from a pin up to the root's net, through buffers
proc nets_up {iterm} {
  set nets {}
  while {1} {
    set net [$iterm getNet]
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $nets
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# head of a quarter branch: its pin on the net where it parts from the other
proc quarter_head {side} {
  set block [ord::get_db_block]
  set other [dict get {west east east west} $side]
  set shared [nets_up [[$block findInst pclk_quarter_$other] findITerm A]]
  set head [[$block findInst pclk_quarter_$side] findITerm A]
  while {[$head getNet] ni $shared} {
    set driver [[$head getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      error "eco: the quarter branches do not meet on a net of buffers"
    }
    set head [[$driver getInst] findITerm A]
  }
  return $head
}

# the halves' slice pins, and each spine leaf with its driver, registers,
# slices and clock gates
proc clock_groups {} {
  set block [ord::get_db_block]
  set columns [column_slice_pins]
  set halves [dict create west {} east {}]
  set all {}
  foreach side {west east} {
    set quarter_net [[[$block findInst pclk_quarter_$side] findITerm Y] getNet]
    foreach iterm [$quarter_net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^pclk_tap_(\d+)$} [$inst getName] -> column]} {
        dict lappend halves $side {*}[dict get $columns column$column]
      }
    }
    lappend all {*}[dict get $halves $side]
  }
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^pclk_leaf_(\w+)$} [$inst getName] -> name]} continue
    set slices [expr {[dict exists $columns $name] ? [dict get $columns $name] : $all}]
    dict set leaves $name [list $inst [register_clock_pins [[$inst findITerm Y] getNet]] $slices \
      [leaf_gates [[$inst findITerm Y] getNet]]]
  }
  return [list $halves $leaves]
}

proc leaf_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend gates {*}[leaf_gates [[$inst findITerm Y] getNet]]
    }
  }
  return $gates
}

proc slices_middle {slices} {
  expr {[pclk_mean $slices] + 1.05 * ([slice_tree_delay min] + [slice_tree_delay max]) / 2}
}

# the figures, written to the report's channel; returns the count of groups off
proc clock_plan {channel} {
  global clock_tolerance
  lassign [clock_groups] halves leaves
  set difference [expr {[pclk_mean [dict get $halves east]] - [pclk_mean [dict get $halves west]]}]
  set misses 0
  puts $channel [format "  slice pins, east half less west half: %+.1f ps" $difference]
  if {abs($difference) > $clock_tolerance} {
    incr misses
  }
  dict for {name group} $leaves {
    lassign $group inst registers slices gates
    set target [slices_middle $slices]
    set mean [pclk_mean $registers]
    puts $channel [format "  leaf %-14s %4d registers, mean %.1f ps, its slices' middle %.1f ps, %+.1f ps" \
      $name [llength $registers] $mean $target [expr {$mean - $target}]]
    if {abs($mean - $target) > $clock_tolerance && [leaf_can_move $inst [expr {$mean - $target}]]} {
      incr misses
    }
    foreach gate $gates {
      set offset [expr {[pclk_mean [register_clock_pins [[$gate findITerm GCLK] getNet]]] - $target}]
      if {$offset < -$clock_tolerance} {
        puts $channel [format "    clock gate %s: %+.1f ps" [$gate getName] $offset]
        incr misses
      }
    }
  }
  return $misses
}

# whether a leaf off by offset can move: later by a delay buffer, earlier
# only while the tree stage's delay buffers stand ahead of its driver
proc leaf_can_move {inst offset} {
  if {$offset < 0} {
    return 1
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  expr {$driver ne "NULL" && [string match pclk_delay_* [[$driver getInst] getName]]}
}

# delay buffer ahead of an input pin, where the pin's cell stands; returns
# its name. Of the cells given, the one that leaves the registers nearest
# their target is kept.
proc clock_delay {iterm name cells registers target} {
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  lassign [box_um $inst] x1 y1
  # The tree's buffers are dont_touch from the tree stage on, which bars
  # a buffer ahead of them too.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  insert_buffer -load_pins $pin -buffer_cell [lindex $cells 0] -location [list $x1 $y1] -buffer_name $name \
    -net_name ${name}_net
  $inst setDoNotTouch $kept
  # The command appends a number to the names it is given.
  set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
    -filter "direction==output"]]]
  if {[llength $cells] > 1} {
    set best ""
    foreach cell $cells {
      replace_cell [get_cells $buffer] $cell
      set offset [expr {abs([pclk_mean $registers] - $target)}]
      if {$best eq "" || $offset < $best_offset} {
        set best $cell
        set best_offset $offset
      }
    }
    replace_cell [get_cells $buffer] $best
  }
  return $buffer
}

# the buffer next to a leaf driver taken out, by hand (remove_buffers keeps
# clock buffers); returns {name master location}
proc clock_undelay {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm A]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  set found [list [$driver getName] [[$driver getMaster] getName] [$driver getLocation]]
  set input [[$driver findITerm A] getNet]
  set output [[$driver findITerm Y] getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $driver setDoNotTouch 0
  $iterm disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $output
  $iterm connect $input
  $inst setDoNotTouch $kept
  return $found
}

# moves a leaf or a gate by delay buffers at its pin while each step brings
# it nearer its target; returns the steps kept
proc clock_steps {iterm registers target limit name can_remove} {
  global clock_delay_cells
  set steps 0
  for {set index 0} {$index < 6} {incr index} {
    set offset [expr {[pclk_mean $registers] - $target}]
    if {abs($offset) <= $limit} break
    set inst [$iterm getInst]
    if {$offset < 0} {
      set buffer [clock_delay $iterm ${name}_$index $clock_delay_cells $registers $target]
      if {abs([pclk_mean $registers] - $target) >= abs($offset)} {
        remove_buffers [get_cells $buffer]
        break
      }
      incr steps
    } else {
      if {!$can_remove || ![leaf_can_move $inst $offset]} break
      lassign [clock_undelay $inst] removed master
      if {abs([pclk_mean $registers] - $target) >= abs($offset)} {
        # taken back: the same cell at the driver's pin
        clock_delay $iterm ${removed}_back [list $master] $registers $target
        break
      }
      incr steps -1
    }
  }
  return $steps
}

# the round: the quarter first, since the east leaves hang below it
proc clock_balance {channel} {
  global clock_tolerance
  set block [ord::get_db_block]
  lassign [clock_groups] halves leaves
  set added 0
  for {set index 0} {$index < 6} {incr index} {
    set difference [expr {[pclk_mean [dict get $halves east]] - [pclk_mean [dict get $halves west]]}]
    if {abs($difference) <= $clock_tolerance} break
    set side [expr {$difference < 0 ? "east" : "west"}]
    set name [clock_delay [quarter_head $side] pclk_eco_quarter_${side}_$index [list BUFx2_ASAP7_75t_$::primary_tag] {} 0]
    incr added
    puts $channel "  $name at the head of the $side quarter branch ([format %+.1f $difference] ps east less west)"
  }
  puts $channel [format "  slice pins, east half less west half, after: %+.1f ps" \
    [expr {[pclk_mean [dict get $halves east]] - [pclk_mean [dict get $halves west]]}]]
  dict for {name group} $leaves {
    lassign $group inst registers slices gates
    set target [slices_middle $slices]
    set steps [clock_steps [$inst findITerm A] $registers $target $clock_tolerance pclk_eco_leaf_$name 1]
    puts $channel [format "  leaf %-14s %+d delay buffers, mean %.1f ps against %.1f ps" $name $steps \
      [pclk_mean $registers] $target]
    foreach gate $gates {
      set gate_registers [register_clock_pins [[$gate findITerm GCLK] getNet]]
      if {[pclk_mean $gate_registers] - $target >= -$clock_tolerance} continue
      set steps [clock_steps [$gate findITerm CLK] $gate_registers $target $clock_tolerance \
        pclk_eco_gate_[regsub -all {\W} [$gate getName] _] 0]
      puts $channel [format "    clock gate %s: %+d delay buffers, mean %.1f ps" [$gate getName] $steps \
        [pclk_mean $gate_registers]]
    }
  }
}

# worst setup and hold slack of each scene, with the number of ends that miss
proc eco_slacks {} {
  set figures [dict create]
  foreach scene $::scenes {
    foreach {side check} {max setup min hold} {
      set worst ""
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set floor [expr {$side eq "max" ? $::setup_margin - 1e-3 : $::hold_floor - 1e-3}]
      set missed [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max $floor \
        -group_path_count 100000 -endpoint_path_count 1]]
      if {$worst eq ""} {
        error "eco: no $check path in scene $scene"
      }
      dict set figures $scene $check [list $worst $missed]
    }
  }
  return $figures
}

proc eco_misses {figures check} {
  set missed 0
  dict for {scene checks} $figures {
    incr missed [lindex [dict get $checks $check] 1]
  }
  return $missed
}

# slew with the case analysis of the ports taken off in every mode (eco_constraints puts it back): the count of pins
# over their own limit, and those over the limit less the margin, worst first, as {pin slew limit}
proc eco_release_ports {} {
  dict for {mode ports} $::case_ports {
    set_mode $mode
    if {[llength $ports] > 0} {
      unset_case_analysis [get_ports $ports]
    }
  }
  set_mode func
}

proc eco_slew_misses {} {
  set limit [sta::max_slew_check_limit]
  if {![string is double -strict $limit] || $limit <= 0} {
    error "eco: no slew limit to judge against ($limit)"
  }
  set target [expr {$limit * (1.0 - $::slew_margin / 100.0)}]
  set misses {}
  foreach pin [get_pins -hierarchical *] {
    if {[catch {get_property $pin slew_max} slew] || ![string is double -strict $slew]} continue
    if {$slew > $target} {
      lappend misses [list [get_full_name $pin] $slew $limit]
    }
  }
  return [list [sta::max_slew_violation_count] $target [lsort -real -decreasing -index 1 $misses]]
}

proc write_slews {channel figures} {
  lassign $figures over target misses
  set worst [expr {[llength $misses] ? [format "worst %.1f ps at %s" [lindex $misses 0 1] [lindex $misses 0 0]] \
    : "none over the target"}]
  puts $channel [format "  slew with the ports' case analysis off: %d pins over the limit, %d over %.1f ps (limit less %g%%); %s" \
    $over [llength $misses] $target $::slew_margin $worst]
}

# a stronger buffer for a delay cell or buffer that drives a pin over the target; none for other cells
proc eco_stronger {master} {
  set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
  if {![regexp {^(HB[1-4]xp67|BUFx\w+)_ASAP7_75t_(\w+)$} $master -> base tag]} {
    return ""
  }
  if {[string match HB* $base]} {
    return BUFx4f_ASAP7_75t_$tag
  }
  set index [lsearch -exact $ladder $base]
  if {$index < 0 || $index == [llength $ladder] - 1} {
    return ""
  }
  return [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$tag
}

# resizes the drivers of the pins over the target, in rounds until none is left; returns the drivers it can't mend
proc eco_repair_slew {} {
  set stuck [dict create]
  for {set round 1} {$round <= 8} {incr round} {
    lassign [eco_slew_misses] over target misses
    set drivers [dict create]
    foreach miss $misses {
      set pin [get_pins [lindex $miss 0]]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction==output"]] == 0} {
        dict set stuck "[get_full_name $net] (port)" 1
      }
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set master [get_property [get_cells $name] ref_name]
      set stronger [eco_stronger $master]
      if {$stronger eq ""} {
        dict set stuck "$name $master" 1
        continue
      }
      replace_cell [get_cells $name] $stronger
      puts "eco: slew round $round: $name $master -> $stronger"
      incr resized
    }
    if {$resized == 0} break
  }
  return [dict keys $stuck]
}

# instances: master, place and orientation, and the nets on their pins
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [lsort $nets]]
  }
  return $cells
}

proc eco_is_fill {name master} {
  expr {[string match FILLER_* $name] && [regexp {^(DECAP|FILLER)} $master]}
}

set report [open $build_dir/$stage_out.eco.rpt w]
puts $report "ECO of the routed top ($stage_in -> $stage_out)"
if {$extra_sdc ne ""} {
  puts $report "extra constraints: $extra_sdc"
}
proc write_slacks {channel title figures} {
  puts $channel $title
  dict for {scene checks} $figures {
    foreach check {setup hold} {
      lassign [dict get $checks $check] worst missed
      puts $channel [format "  %-12s %-6s WNS %8.1f ps, %d ends missing" $scene $check $worst $missed]
    }
  }
}

puts $report "pclk tree, before"
set clock_misses [clock_plan $report]
set before [eco_slacks]
write_slacks $report "before" $before
set setup_misses [eco_misses $before setup]
set hold_misses [eco_misses $before hold]
eco_release_ports
set slews_before [eco_slew_misses]
eco_constraints
write_slews $report $slews_before
set slew_misses [llength [lindex $slews_before 2]]

if {$clock_misses == 0 && $setup_misses == 0 && $hold_misses == 0 && $slew_misses == 0} {
  # Nothing to repair: the routed stage's files pass on byte for byte.
  # The copies are dated now, so that make sees the stage as newer than its inputs.
  foreach suffix {odb def v spef} {
    file copy -force $build_dir/$stage_in.$suffix $build_dir/$stage_out.$suffix
    file mtime $build_dir/$stage_out.$suffix [clock seconds]
  }
  puts $report "nothing misses: no change, $stage_out is $stage_in"
  close $report
  file copy -force $build_dir/$stage_in.rpt $build_dir/$stage_out.rpt
  puts "eco: the tree is balanced and nothing misses setup, hold or slew; $stage_out is $stage_in unchanged"
  exit 0
}

# the round
set old [eco_snapshot]
set fill_count 0
foreach inst [$block getInsts] {
  if {[eco_is_fill [$inst getName] [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
dict for {name cell} $old {
  if {[eco_is_fill $name [lindex $cell 0]]} {
    dict unset old $name
  }
}
puts "eco: $fill_count fill cells taken out"

global_route -start_incremental
# the pclk tree first: the repairs below then time the paths on it
if {$clock_misses > 0} {
  puts $report "pclk tree balance"
  clock_balance $report
}
# slew first: the resized drivers sit on nets that every mode holds constant, so no timed path changes with them
set stuck {}
if {$slew_misses > 0} {
  eco_release_ports
  set stuck [eco_repair_slew]
  eco_constraints
}
if {$setup_misses > 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp
}
# hold padding within the PHY inputs' budget (budget_bound.tcl), here and for the ends' own cells below
budget_bound_apply
if {$hold_misses > 0} {
  repair_timing -hold -hold_margin $hold_margin
}

# ends that the hold repair leaves
# repair_timing -hold can leave ends where one of its buffers feeds several
# of them and the others' setup bars more delay there (RSZ-0064; on the
# fail link's output register, five ends behind one BUFx2 at -13.3 ps in
# shift mode at FF). Each such end gets a delay cell of its own at its pin:
# the smallest that brings hold to the margin while setup keeps 3 ps over
# its own, since these new wires are estimated (one end read 2.1 ps here
# and -0.9 ps extracted). A cell that setup can't afford is taken out again.
# A second pass takes the ends that the first one's cells pushed under.
proc eco_end_slack {pin side scenes} {
  set worst ""
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -to [get_pins $pin]] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
proc eco_take_out {buffer_name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $buffer_name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
set end_count 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set left_ends {}
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {$hold_floor - 1e-3}] \
        -group_path_count 1000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {![get_property $end is_port]} {
        lappend left_ends [get_full_name $end]
      }
    }
  }
  # From the least delay up; each delay cell is tried in the low and the
  # regular threshold voltage, whose steps are finer than those between cells.
  set end_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
    HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R}
  set setup_guard [expr {$setup_margin + 3.0}]
  foreach pin [lsort -unique $left_ends] {
    if {[eco_end_slack $pin max {slow shift_slow capture_slow}] < $setup_guard} {
      puts "eco: $pin has no setup slack for a delay cell"
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    lassign [box_um $inst] x1 y1 x2 y2
    set name eco_hold_end_$end_count
    incr end_count
    insert_buffer -load_pins [get_pins $pin] -buffer_cell [lindex $end_cells 0] -location [list $x1 $y1] \
      -buffer_name $name -net_name ${name}_net
    # The command appends a number to the names it is given.
    set name [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] \
      -filter "direction==output"]]]
    set kept ""
    foreach cell $end_cells {
      replace_cell [get_cells $name] $cell
      if {[eco_end_slack $pin max {slow shift_slow capture_slow}] < $setup_guard} break
      set kept $cell
      if {[eco_end_slack $pin min {fast shift_fast capture_fast}] >= $hold_margin} break
    }
    if {$kept eq ""} {
      eco_take_out $name
      puts "eco: $pin: even a [lindex $end_cells 0] costs too much setup; none kept"
      continue
    }
    replace_cell [get_cells $name] $kept
    puts [format "eco: %s gets %s: hold %.1f ps, setup %.1f ps" $pin $kept [eco_end_slack $pin min {fast shift_fast capture_fast}] \
      [eco_end_slack $pin max {slow shift_slow capture_slow}]]
  }
}
# the flow's constraints again, without the bound
eco_constraints

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $old $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# changes, and the nets whose pins changed or moved
set new [eco_snapshot]
set added {}
set removed {}
set resized {}
set moved {}
set touched [dict create]
dict for {name cell} $new {
  lassign $cell master location orient nets
  if {![dict exists $old $name]} {
    lappend added "$name $master"
    foreach net $nets { dict set touched $net 1 }
    continue
  }
  lassign [dict get $old $name] old_master old_location old_orient old_nets
  if {$master ne $old_master} {
    lappend resized "$name $old_master -> $master"
  }
  if {$location ne $old_location || $orient ne $old_orient} {
    lappend moved "$name [join $old_location ,] -> [join $location ,]"
  }
  if {$master ne $old_master || $location ne $old_location || $orient ne $old_orient || $nets ne $old_nets} {
    foreach net [concat $nets $old_nets] { dict set touched $net 1 }
  }
}
dict for {name cell} $old {
  if {![dict exists $new $name]} {
    lappend removed "$name [lindex $cell 0]"
    foreach net [lindex $cell 3] { dict set touched $net 1 }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
  [llength $moved] moved; wires of $rerouted nets destroyed"
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build_dir/$stage_out.drc.rpt -verbose 1
if {[file size $build_dir/$stage_out.drc.rpt] > 0} {
  error "eco: the router left violations, see $build_dir/$stage_out.drc.rpt"
}

# fill, as at routing: each gap takes fill of its neighbours' Vt
set fillers {}
foreach tag {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$stage_out.spef
eco_parasitics $build_dir/$stage_out.spef
eco_constraints
puts $report "pclk tree, after"
clock_plan $report
set after [eco_slacks]
write_slacks $report "after" $after
eco_release_ports
set slews_after [eco_slew_misses]
eco_constraints
write_slews $report $slews_after
foreach line $stuck {
  puts $report "  no stronger cell for $line"
}
foreach {title list} [list added $added removed $removed resized $resized moved $moved] {
  puts $report "[llength $list] cells $title"
  foreach line $list {
    puts $report "  $line"
  }
}
puts $report "$rerouted nets routed again; $fill_count fill cells taken out and the gaps filled again"
# Only a miss fails the stage; under ECO_SETUP_MARGIN, an end that meets setup but stays under the margin is reported.
set left 0
dict for {scene checks} $after {
  foreach check {setup hold} {
    if {[lindex [dict get $checks $check] 0] < 0} {
      set paths [find_timing_paths -path_delay [dict get {setup max hold min} $check] -scenes $scene \
        -slack_max -1e-3 -group_path_count 100000 -endpoint_path_count 1]
      incr left [llength $paths]
      foreach path $paths {
        puts $report [format "  misses %s %s: %.1f ps, %s to %s" $scene $check [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
# A pin over its slew limit fails the stage; one between the limit and the target is reported above.
set slew_left [lindex $slews_after 0]
if {$slew_left > 0} {
  puts $report "FAIL: $slew_left pins still over their slew limit after the round"
  close $report
  error "eco: $slew_left pins still over their slew limit after the round, see $build_dir/$stage_out.eco.rpt"
}
if {$left > 0} {
  puts $report "FAIL: $left ends still miss after the round"
  close $report
  error "eco: $left ends still miss after the round, see $build_dir/$stage_out.eco.rpt"
}
close $report

# The stage's report reads the flow's constraints again; what an ECO_EXTRA_SDC set on pins stays in force there too.
read_top_constraints 1
save_top_checkpoint $stage_out
report_stage $stage_out
report_test_modes $build_dir/$stage_out.rpt
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed; nothing misses"
