# Slice power grid: M1/M2 rails, M5/M6 straps, supply pins on M6, M5 straps over the SRAMs

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid
# The top reaches the slice from M7, so the M6 straps are the supply pins.
# The M5 pitch keeps each row within 2.7 um of a strap, and the straps cover
# about 6 % of the M5 tracks.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.500
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 1.500
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grids
# The memories bring their supplies as M4 rails across the whole macro, and
# the core straps alone gave each rail of a register file a single via. So
# every memory gets M5 straps of its own, with a via on each rail they cross
# and vias up to each M6 pin above. A register file draws nearly what a
# 256x128 bank does, through 11 rails a net instead of 110, so its straps are
# the densest. Over the large memories about 40 % of the M5 tracks stay free
# for the signals that cross them. The first strap lies 0.4 um inside the
# outline, clear of the pins.
# The straps are 0.216 um wide, the width that the kit's wide power via to M4
# takes, with one bar cut a rail: otherwise pdngen stacks two bars 58 nm apart
# in the 96 nm rail, closer than that via rule's own 96 nm pitch.
# The halo stays under the 0.96 um gap between the two stacked register
# files: pdngen drops macro straps inside a neighbour's halo, and at 2 um
# each file lost the vias on its rail nearest the other.
set sram_grids [list \
  register_file fakeregfile_32x46 0.864 \
  memory {fakeram_256x128 fakeram_256x64} 1.152]
foreach {grid cells pitch} $sram_grids {
  define_pdn_grid -name $grid -voltage_domains Core -macro -cells $cells \
    -orient {R0 R180 MX MY} -halo 0.4
  add_pdn_stripe -grid $grid -layer M5 -width 0.216 -spacing 0.072 -pitch $pitch -offset 0.400
  add_pdn_connect -grid $grid -layers {M4 M5} -max_rows 1
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

# SRAM rail vias, M4 part
# The memories' M4 supply rails are 96 nm tall, and pdngen fills the whole
# crossing of rail and strap, so each via to M5 drew a 216 x 96 nm M4 pad.
# The memories have no layout in the GDS, so these pads stand alone there, and
# an M4 height of an even multiple of the 24 nm minimum breaks the kit's rule
# M4.W.3. The cut's M4 enclosure across the rail is set to 24 nm instead of
# 36: the pad is 72 nm tall (three times the minimum) and lies inside the
# rail, and the cut, its 11 nm enclosure (V4.M4.EN.1) and the M5 side stay.
foreach via [[ord::get_db_block] getVias] {
  set rule [$via getViaGenerateRule]
  if {$rule eq "NULL" || [$rule getName] ne "M5_M4widePWR0p864"} continue
  set params [$via getViaParams]
  $params setYBottomEnclosure [ord::microns_to_dbu 0.024]
  $via setViaParams $params
  puts "pdn: [$via getName]: M4 pad 72 nm tall, inside the SRAM rail"
}
