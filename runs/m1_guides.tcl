# Probe M1 (runs/m1_topmetal1.rst): signal nets with TopMetal1 global-route guides
# in a database named by DB, their guide length on TopMetal1 and how many of
# them are over 100 um with 5% or more on it. Run with DB=... openroad
# -no_init -exit. Kept as run.

read_db $::env(DB)
set rows {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "SIGNAL" } { continue }
  set tm1 0; set all 0
  foreach guide [$net getGuides] {
    set b [$guide getBox]
    set len [expr { max([$b dx], [$b dy]) / 1000.0 }]
    set all [expr { $all + $len }]
    if { [[$guide getLayer] getName] eq "TopMetal1" } { set tm1 [expr { $tm1 + $len }] }
  }
  if { $tm1 > 0 } { lappend rows [list [$net getName] $tm1 $all] }
}
set long 0; set total 0
foreach r $rows {
  set total [expr { $total + [lindex $r 1] }]
  if { [lindex $r 2] >= 100 && [lindex $r 1] >= 0.05 * [lindex $r 2] } { incr long }
}
puts "signal nets with TopMetal1 guides: [llength $rows], TopMetal1 guide length [format %.1f $total] um, nets >=100 um guide length with >=5% on TopMetal1: $long"
foreach r [lrange [lsort -real -decreasing -index 1 $rows] 0 9] { puts $r }
