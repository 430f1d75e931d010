# PHY input budget as a setup bound for the layout's repairs (cts, route, eco)
#
# The top times a PHY input against the slice's Liberty, whose setup at the
# pin leaves about 130 ps more than the partition budget (its row in
# constraints/apg_slice.budgets.csv, 480 ps from the copy's mean pclk
# arrival). Hold repair spends only setup slack, so it could pad an input past
# the budget: on the base with spares an HB4xp67 at gen_slice[7]
# phy_dq_in[4] gave 504.4 ps at SS. The east copies' pclk comes about 23 ps
# after the west copies', so their PHY inputs miss hold in shift mode at FF
# before padding (about -16 ps on placement estimates), and a pad costs about
# 2.5 times its FF delay at SS.
#
# Each PHY input port drives one slice pin. Its max input delay is raised, in
# functional mode and in this session only, by what the slice's Liberty allows
# beyond the budget less budget_bound_margin, so that the pin's setup slack
# here is its budget margin. The copy's mean arrival is the pin's late pclk
# arrival plus the slice's min_clock_tree_path (SS, least slew); on the routed
# base the slack so read 3 to 5 ps over the flat budget margin, which the
# margin covers. Reading the constraints again takes the bound off.

set budget_bound_margin 15.0

# the functional PHY input row's max from the budget table
proc budget_bound_max {} {
  set file [file normalize [file dirname [info script]]/../../constraints/apg_slice.budgets.csv]
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    lassign [split $line ,] group mode direction ports max
    if {$mode eq "func" && $direction eq "input" && $ports eq "phy_*" && [string is double -strict $max]} {
      return $max
    }
  }
  error "budget bound: no functional PHY input row with a max in $file"
}
set budget_bound_max [budget_bound_max]

proc budget_bound_tree_delay {} {
  set text [read [open [dict get $::slice_libs slow]]]
  if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> value]} {
    error "budget bound: no min_clock_tree_path in the slice's slow timing view"
  }
  return $value
}

# the port behind a slice input, through single-fanout buffers and delay cells
proc budget_bound_port {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 8} {incr depth} {
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return $port
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      return ""
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
  return ""
}

# Applies the bound; returns the number of ports raised.
# the functional constraints' max input delay of the PHY inputs
proc budget_bound_sdc_delay {} {
  set text [read [open $::sdc_file]]
  if {![regexp {set_input_delay \{\*\}\$at_pclk -max ([0-9.]+) \$phy_in} $text -> value]} {
    error "budget bound: no max input delay of the PHY inputs in $::sdc_file"
  }
  return $value
}

# late pclk arrival at a pin in the slow functional scene
proc budget_bound_clock {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(pclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "budget bound: no pclk arrival at [get_full_name $pin]"
  }
  return $late
}

proc budget_bound_apply {} {
  set tree [budget_bound_tree_delay]
  set delay [budget_bound_sdc_delay]
  set at_pclk [at_mean_arrival pclk]
  set raised 0
  set largest 0.0
  foreach slice [get_cells -filter "ref_name == apg_slice" *] {
    set name [get_full_name $slice]
    set clock_pin [get_pins $name/pclk]
    set clock [budget_bound_clock $clock_pin]
    foreach pin [get_pins -filter "direction == input" $name/phy_*] {
      set port [budget_bound_port $pin]
      if {$port eq ""} {
        error "budget bound: no port behind [get_full_name $pin]"
      }
      set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
      if {$path eq ""} continue
      # what the slice's Liberty leaves beyond the budget less the margin
      set excess [expr {[get_property $path required] - $clock - $tree - $::budget_bound_max + $::budget_bound_margin}]
      if {$excess <= 0} continue
      set_input_delay {*}$at_pclk -max [expr {$delay + $excess}] $port
      set largest [expr {max($largest, $excess)}]
      incr raised
    }
  }
  puts [format "budget bound: %d PHY inputs held to %.0f ps less %.0f from their copy's mean (up to %.1f ps added)" \
    $raised $::budget_bound_max $::budget_bound_margin $largest]
  return $raised
}
