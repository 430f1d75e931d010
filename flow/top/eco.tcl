# ECO of the routed top: repairs what still misses setup or hold on the extracted wires, routes again only the nets
# that the repair touched, and reports every change; with nothing to repair it passes the routed layout on unchanged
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
# ECO_HOLD_MARGIN, the hold slack in ps that the repair aims at (default 5); ECO_SETUP_MARGIN, a setup slack in ps under
# which an end counts as missing (default 0, a miss), for trials of a round that buys margin rather than mends.

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/report.tcl

set stage_in 7_route
set stage_out 8_eco
set extra_sdc [expr {[info exists ::env(ECO_EXTRA_SDC)] ? $::env(ECO_EXTRA_SDC) : ""}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5.0}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set scenes {slow fast shift_slow shift_fast}

foreach file [concat [list $build_dir/$stage_in.odb $build_dir/$stage_in.def $build_dir/$stage_in.v \
  $build_dir/$stage_in.spef $rcx_rules] [expr {$extra_sdc ne "" ? [list $extra_sdc] : {}}]] {
  if {![file readable $file]} {
    error "eco: can't read $file"
  }
}

load_top_checkpoint $stage_in 1
set block [ord::get_db_block]

# constraints of both modes, with the extra file if given; the shift scenes are made by the first call
proc eco_constraints {} {
  read_top_constraints 1
  if {$::extra_sdc ne ""} {
    puts "eco: extra constraints $::extra_sdc"
    source $::extra_sdc
  }
  read_shift_constraints
}

# parasitics: the routed stage's extraction, read into each scene as sign-off does
proc eco_parasitics {spef} {
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

eco_constraints
define_process_corner -ext_model_index 0 $rcx_rules
eco_parasitics $build_dir/$stage_in.spef
eco_constraints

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
      set floor [expr {$side eq "max" ? $::setup_margin - 1e-3 : -1e-3}]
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

set before [eco_slacks]
write_slacks $report "before" $before
set setup_misses [eco_misses $before setup]
set hold_misses [eco_misses $before hold]

if {$setup_misses == 0 && $hold_misses == 0} {
  # Nothing to repair: the routed stage's files pass on byte for byte.
  # The copies are dated now, so that make sees the stage as newer than its inputs.
  foreach suffix {odb def v spef} {
    file copy -force $build_dir/$stage_in.$suffix $build_dir/$stage_out.$suffix
    file mtime $build_dir/$stage_out.$suffix [clock seconds]
  }
  puts $report "nothing misses: no change, $stage_out is $stage_in"
  close $report
  file copy -force $build_dir/$stage_in.rpt $build_dir/$stage_out.rpt
  puts "eco: nothing misses setup or hold; $stage_out is $stage_in unchanged"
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
if {$setup_misses > 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp
}
if {$hold_misses > 0} {
  repair_timing -hold -hold_margin $hold_margin
}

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
set after [eco_slacks]
write_slacks $report "after" $after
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
      incr left [llength [find_timing_paths -path_delay [dict get {setup max hold min} $check] -scenes $scene \
        -slack_max -1e-3 -group_path_count 100000 -endpoint_path_count 1]]
    }
  }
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
report_shift_mode $build_dir/$stage_out.rpt
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed; nothing misses"
