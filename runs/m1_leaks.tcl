# Probe M1 (runs/m1_topmetal1.rst): the signal nets that keep TopMetal1 guides in a first route with signals capped at Metal5, with their pins.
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
global_route -congestion_iterations 50 -allow_congestion -critical_nets_percentage 30 -resistance_aware
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "SIGNAL" } { continue }
  set tm1 0; set all 0
  foreach guide [$net getGuides] {
    set b [$guide getBox]; set len [expr { max([$b dx], [$b dy]) / 1000.0 }]
    set all [expr { $all + $len }]
    if { [[$guide getLayer] getName] eq "TopMetal1" } { set tm1 [expr { $tm1 + $len }] }
  }
  if { $tm1 == 0 } { continue }
  set terms {}
  foreach it [$net getITerms] { lappend terms "[[[$it getInst] getMaster] getName]/[[$it getMTerm] getName]" }
  foreach bt [$net getBTerms] { lappend terms "port:[$bt getName]" }
  puts "LEAK [$net getName] tm1 $tm1 of $all um nontrivial=[$net isSpecial] ndr=[expr {[$net getNonDefaultRule] ne {NULL}}] terms: [lrange $terms 0 6]"
}
