set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# channel between the SRAM rows and their halos
set channel_south [$core yMin]
set channel_north [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if { [$box yMin] == [$core yMin] } {
    set channel_south [expr { max($channel_south, [$box yMax] + [$halo yMax]) }]
  } else {
    set channel_north [expr { min($channel_north, [$box yMin] - [$halo yMin]) }]
  }
}
set channel_height [expr { $channel_north - $channel_south }]

# bank-group registers beside their SRAM pins
# Each read-data register starts at the A_DOUT pin that it loads from, and each
# write-back register bit at the A_DIN pin that it feeds, in the rows next to
# the SRAM's pin edge. They stay fixed during global placement, so that the
# loop's long runs are placed between these registers and the lane.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set preplaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^u_group(\d)\.(power_read|cross_read|held_data)\\?\[(\d+)\\?\]} $name -> group register bit] } {
    continue
  }
  switch $register {
    power_read { set kind power; set pin "A_DOUT\[$bit\]"; set row 0 }
    cross_read { set kind cross; set pin "A_DOUT\[$bit\]"; set row 0 }
    held_data {
      set kind [expr { $bit < 64 ? "power" : "cross" }]
      set pin "A_DIN\[[expr { $bit % 64 }]\]"
      set row 2
    }
  }
  set sram [$block findInst "u_group${group}.u_sram_${kind}.u_macro"]
  if { $sram eq "NULL" } {
    utl::error FLW 42 "no SRAM u_group${group}.u_sram_${kind}.u_macro for $name"
  }
  set pin_box [[$sram findITerm $pin] getBBox]
  set x [expr { [$pin_box xCenter] - [[$inst getMaster] getWidth] / 2 }]
  if { $kind eq "power" } {
    set y [expr { $channel_north - ($row + 1) * $row_height }]
  } else {
    set y [expr { $channel_south + $row * $row_height }]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend preplaced $inst
}
utl::info FLW 43 "[llength $preplaced] bank-group registers placed at their SRAM pins"
