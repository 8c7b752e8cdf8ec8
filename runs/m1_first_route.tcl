# Probe M1 (runs/m1_topmetal1.rst): first global route with signals capped at Metal5 and the clock on Metal5 and TopMetal1; counts the signal nets with TopMetal1 guides.
# Run with openroad -no_init -exit from the top of a checkout whose build
# folder holds run R27's databases up to the clock tree (the same 6_cts.odb),
# with the flow's environment (DESIGN, CORNERS, THREADS=8 or 4, BUILD_DIR,
# KIT_DIR, NETLIST, SDC_FILE, GRT_LAYER_ADJUSTMENTS as in flow/config.mk).
# Kept as run.

source flow/common.tcl
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal5-TopMetal1
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion
set counts [dict create]
set total 0
foreach net [[ord::get_db_block] getNets] {
  set tm1 0
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getName] eq "TopMetal1" } {
      set b [$guide getBox]
      set tm1 [expr { $tm1 + max([$b dx], [$b dy]) / 1000.0 }]
    }
  }
  if { $tm1 > 0 } {
    dict incr counts [$net getSigType]
    if { [$net getSigType] eq "SIGNAL" } { set total [expr { $total + $tm1 }]; lappend ex "[$net getName] $tm1" }
  }
}
puts "first route: nets with TopMetal1 guides $counts, signal TopMetal1 guide length $total um"
puts [lrange $ex 0 8]
