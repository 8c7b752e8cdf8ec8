# Probe M1 (runs/m1_topmetal1.rst): as m1_first_route.tcl with the flow's critical nets, then a hold repair rerouted incrementally, then a full route again.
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
proc tm1_signal { } {
  set n 0; set total 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "SIGNAL" } { continue }
    set tm1 0
    foreach guide [$net getGuides] {
      if { [[$guide getLayer] getName] eq "TopMetal1" } {
        set b [$guide getBox]; set tm1 [expr { $tm1 + max([$b dx], [$b dy]) / 1000.0 }]
      }
    }
    if { $tm1 > 0 } { incr n; set total [expr { $total + $tm1 }] }
  }
  return "$n signal nets, $total um on TopMetal1"
}
global_route -congestion_iterations 50 -allow_congestion -critical_nets_percentage 30 -resistance_aware
puts "first route: [tm1_signal]"
set_dont_use [concat $::kit_dont_use $::kit_cells_hold]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 0.15
detailed_placement
global_route -end_incremental -verbose
puts "after hold repair, incremental: [tm1_signal]"
global_route -congestion_iterations 50 -allow_congestion -critical_nets_percentage 30 -resistance_aware
puts "after a full route: [tm1_signal]"
estimate_parasitics -global_routing
report_worst_slack -max
