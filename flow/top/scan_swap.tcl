# Scan cells: the spine's flip-flops to their scan twins, clock gates' test enables to scan_en

source [file dirname [info script]]/session.tcl
load_top_checkpoint 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# flip-flops
# ASAP7's one scan family, SDFH, has the same QN output as DFFHQN. SI stays
# open until the chains are stitched after global placement. The PLL
# interface's refclk registers stay as they are: refclk has no test clock,
# so they are left out of the chains.
set swapped [dict create]
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} continue
  if {[clock_root [$inst findITerm CLK]] eq "refclk"} {
    lappend unscanned "[$inst getName] (refclk)"
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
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

# Registers outside the chains: the refclk registers above and the reset
# synchronizers, whose flops have an asynchronous reset and no scan twin.
# Any other is an error.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$master isSequential]} continue
  set master_name [$master getName]
  if {[string match SDFH* $master_name] || [string match ICG* $master_name]} continue
  if {[string match DFFHQN* $master_name] && "[$inst getName] (refclk)" in $unscanned} continue
  if {[string match DFFASRHQN* $master_name] && [regexp {\.u_\w+_sync\.(meta|sync)_q} [$inst getName]]} {
    lappend unscanned "[$inst getName] (reset synchronizer)"
    continue
  }
  error "scan: [$inst getName] ($master_name) has no scan twin"
}

set channel [open $build_dir/2_scan_swap.rpt w]
dict for {swap count} $swapped {
  puts $channel [format "%-50s %6d" $swap $count]
}
puts $channel [format "%-50s %6d" "clock gates with SE on scan_en" $gates]
puts $channel "registers left out of the chains: [llength $unscanned]"
foreach line [lsort $unscanned] {
  puts $channel "  $line"
}
close $channel

save_top_checkpoint 2_scan_swap
