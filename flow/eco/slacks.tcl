# Setup slack of the base at every input pin of its standard cells, for scripts/eco_patch.py (--slacks), so that
# a patch puts its gate where the base has slack to spare
#
# Environment, beside the level's layout stages' own: LEVEL (slice or top), BASE_DIR, the base's build folder;
# OUT, the table (pin, setup slack in ps; the worst of the scenes loaded).

set level $::env(LEVEL)
if {$level eq "slice"} {
  source [file dirname [info script]]/../common/layout.tcl
  read_views
  read_db $::env(BASE_DIR)/7_route.odb
  read_constraints 1
  set_wire_values
  define_process_corner -ext_model_index 0 $rcx_rules
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BASE_DIR)/7_route.spef
  }
} elseif {$level eq "top"} {
  source [file dirname [info script]]/../top/session.tcl
  read_top_views
  read_db $::env(BASE_DIR)/8_eco.odb
  read_top_constraints 1
  set_top_wire_values
  define_process_corner -ext_model_index 0 $rcx_rules
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BASE_DIR)/8_eco.spef
  }
  read_top_constraints 1
} else {
  error "slacks: LEVEL must be slice or top, not $level"
}

set channel [open $::env(OUT).new w]
puts $channel "# generated-by: flow/eco/slacks.tcl ($level, $::env(BASE_DIR)); pin, worst setup slack in ps"
set count 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  if {[catch {get_property $pin slack_max} slack] || ![string is double -strict $slack]} continue
  if {$slack > 1e6} continue
  puts $channel [format "%s\t%.1f" [get_full_name $pin] $slack]
  incr count
}
close $channel
if {$count == 0} {
  error "slacks: no pin has a slack"
}
file rename -force $::env(OUT).new $::env(OUT)
puts "slacks: $count pins"
