# Probe M1 (runs/m1_topmetal1.rst): first global route with the flow's layers (signals up to TopMetal1) and 30% critical nets. The runs at 60% and 100% differed only in the number on the global_route line.
# Run with openroad -no_init -exit from the top of a checkout whose build
# folder holds run R27's databases up to the clock tree (the same 6_cts.odb),
# with the flow's environment (DESIGN, CORNERS, THREADS=8 or 4, BUILD_DIR,
# KIT_DIR, NETLIST, SDC_FILE, GRT_LAYER_ADJUSTMENTS as in flow/config.mk).
# Kept as run.

source flow/common.tcl
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion -critical_nets_percentage 30 -resistance_aware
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
puts "critical 30: [tm1_signal]"
estimate_parasitics -global_routing
report_worst_slack -max
