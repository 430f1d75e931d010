# Scan cells: flip-flops to their scan twins, clock gates' test enables to scan_en

source [file dirname [info script]]/../common/layout.tcl
load_checkpoint 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# flip-flops
# ASAP7's one scan family, SDFH, has the same QN output as DFFHQN. SI stays
# open until the chains are stitched after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped "$master_name -> SDFHx${size}_ASAP7_75t_$vt"
}

# clock gates
# Synthesis ties SE low; in shift every gate must pass the clock.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
  }
}

# no register may stay outside the chains
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left] > 0} {
  error "scan: [llength $left] registers have no scan twin: [lrange $left 0 9]"
}

set channel [open $build_dir/2_scan_swap.rpt w]
dict for {swap count} $swapped {
  puts $channel [format "%-50s %6d" $swap $count]
}
puts $channel [format "%-50s %6d" "clock gates with SE on scan_en" $gates]
close $channel

save_checkpoint 2_scan_swap
