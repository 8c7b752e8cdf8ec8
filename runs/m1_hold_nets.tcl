# Probe M1 (runs/m1_topmetal1.rst): signal nets with TopMetal1 global-route
# guides in the database named by DB, how many touch a hold delay cell, and
# their drivers' cells. Run with DB=... openroad -no_init -exit. Kept as run.

read_db $::env(DB)
set hold 0; set total 0; set lens {}
array set masters {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "SIGNAL" } { continue }
  set tm1 0
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getName] eq "TopMetal1" } { incr tm1 }
  }
  if { $tm1 == 0 } { continue }
  incr total
  set h 0
  foreach it [$net getITerms] {
    set m [[[$it getInst] getMaster] getName]
    if { [string match "sg13g2_dlygate*" $m] } { set h 1 }
    if { [$it isOutputSignal] } { set d $m }
  }
  incr hold $h
  if { [info exists d] } { if {![info exists masters($d)]} {set masters($d) 0}; incr masters($d) }
  unset -nocomplain d
}
puts "signal nets with TopMetal1 guides $total, of them touching a hold delay cell $hold"
foreach {m c} [lrange [lsort -stride 2 -integer -decreasing -index 1 [array get masters]] 0 15] { puts "  driver $m $c" }
