# Final checks of the routed slice, then the layout and netlist that sign-off reads

source [file dirname [info script]]/../common/layout.tcl
source [file dirname [info script]]/../common/spares.tcl
load_checkpoint 7_route 1
set block [ord::get_db_block]
set faults {}

# placement, fill included
check_placement -verbose

# supplies
# Every cell's supply pins on VDD and VSS, and each grid in one piece.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "final: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$unconnected > 0} {
  lappend faults "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build_dir/8_final.$net.grid.rpt} message]} {
    lappend faults "grid $net: $message"
  }
}

# routing
# A signal net with two or more pins and no wire is unrouted.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  lappend faults "[llength $unrouted] unrouted nets, first [lrange $unrouted 0 4]"
}
set markers 0
set drc_file $build_dir/7_route.drc.rpt
if {![file exists $drc_file]} {
  lappend faults "the router's violation report $drc_file is missing"
} else {
  set channel [open $drc_file]
  foreach line [split [read $channel] \n] {
    if {[string match violation* [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
if {$markers > 0} {
  lappend faults "$markers router violations in $drc_file"
}

set report [open $build_dir/8_final.rpt w]
puts $report [format "%-34s %d" "unconnected supply pins" $unconnected]
puts $report [format "%-34s %d" "unrouted signal nets" [llength $unrouted]]
puts $report [format "%-34s %d" "router violations" $markers]
close $report
if {[llength $faults] > 0} {
  error "final: [join $faults {; }]"
}

# the spare cells and their groups, for an ECO
spares_write_tables [spares_read_plan [file dirname [info script]]/spares_plan.txt] $build_dir

write_def $build_dir/final.def
write_verilog $build_dir/final.v
file copy -force $build_dir/7_route.spef $build_dir/final.spef
