# eqcheck job of one level: tclsh tools/eqcheck_job.tcl TOP THREADS CLOCK... [--lib LIBERTY]... > job.yaml
# The libraries after --lib (the top's PLL and slice views) come after the kit's and the SRAMs'.

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/common/platform.tcl
set top [lindex $argv 0]
set threads [lindex $argv 1]
set clocks {}
set extra_libs {}
set words [lrange $argv 2 end]
for {set i 0} {$i < [llength $words]} {incr i} {
  set word [lindex $words $i]
  if {$word eq "--lib"} {
    incr i
    set lib [lindex $words $i]
    if {$lib eq "" || ![file readable $lib]} {
      puts stderr "eqcheck_job: no library '$lib'"
      exit 1
    }
    lappend extra_libs [file normalize $lib]
  } else {
    lappend clocks $word
  }
}
if {[llength $clocks] == 0} {
  puts stderr "eqcheck_job: no clock given"
  exit 1
}

proc quoted {items} {
  return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

# inputs
# eqcheck refuses inputs in its working folder, so they lie in in/ below it.
puts "input_paths:"
puts "  - [quoted {in/ref.v in/ref.v.boxes}]"
puts "  - [quoted {in/net.v in/ref.v.boxes}]"
puts "verilog_design1_top: $top"
puts "verilog_design2_top: $top"
puts "liberty_files: [quoted [concat [cell_libs slow] $macro_libs $extra_libs]]"

# Registers are free, as the layout's repairs may copy them; scan_en is held
# at 0, so the scan cells act as the flops they replaced.
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
  puts "control_rule: off"
}
puts "constants: {scan_en: 0}"
puts "hints: [quoted {in/stages in/hints}]"
# EQUIV_BUDGET_S shortens the budget, for the test that an undecided proof fails.
set budget 1800
if {[info exists ::env(EQUIV_BUDGET_S)]} {
  set budget $::env(EQUIV_BUDGET_S)
}
puts "budget_wall_s: $budget"
puts "threads: $threads"
puts "report_json: report.json"
puts "log_file: eqcheck.log"
