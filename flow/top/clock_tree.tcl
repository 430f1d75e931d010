# pclk tree queries shared by the tree and ECO stages

# A slice's flops see pclk its own tree's delay after its pin: the timing
# view's min_clock_tree_path (earliest flop) or max_clock_tree_path (latest),
# at the smallest input slew.
proc slice_tree_delay {kind} {
  global slice_libs
  set channel [open [dict get $slice_libs slow]]
  set text [read $channel]
  close $channel
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)}]
  if {![regexp $pattern $text -> value]} {
    error "no ${kind}_clock_tree_path in the slice's slow timing view"
  }
  return $value
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# clock pins of the registers under a net, through buffers and clock gates
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend pins {*}[register_clock_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend pins {*}[register_clock_pins [[$inst findITerm Y] getNet]]
    } else {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# the slices' pclk pins of each column (column0 ...), by the tap that drives them
proc column_slice_pins {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^pclk_tap_(\d+)$} [$inst getName] -> column]} continue
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {[[$load getMaster] getName] eq "apg_slice"} {
        lappend pins [get_pins "[$load getName]/pclk"]
      }
    }
    dict set found column$column $pins
  }
  return $found
}
