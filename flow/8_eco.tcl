foreach {name value} {
  DRT_END_ITERATION 64
} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $value
  }
}

source flow/common.tcl
source flow/timing_report.tcl

read_db $build/8_drt.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::kit_dont_use $::kit_cells_hold]
set block [ord::get_db_block]

# extracted parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/8_drt_$corner.spef
}
stage_slack "routed, extracted"
set setup [worst_slack max slow]
set hold [expr { min([worst_slack min fast], [worst_slack min slow]) }]
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [regexp -all {VIOLATED} [utl::redirectStringEnd]]
utl::info FLW 89 "$electrical slew and capacitance violations on the extracted database"
if { $setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN) && $electrical == 0 } {
  utl::info FLW 84 "no timing ECO needed"
  file copy -force $build/8_drt.odb $build/8_eco.odb
  exit
}

# what each net connects and where, to find the nets that the repair touches
proc net_signatures { } {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend pins "[$inst getName]/[[$pin getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair on the extracted parasitics
global_route -start_incremental
if { $electrical > 0 } {
  repair_design -slew_margin 10 -cap_margin 10
}
if { $hold < $::env(ECO_HOLD_MARGIN) } {
  unset_dont_use $::kit_cells_hold
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
  set_dont_use $::kit_cells_hold
}
if { [worst_slack max slow] < $::env(ECO_SETUP_MARGIN) } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
}

# Only new and resized cells move, so the routes of the rest stay valid.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# rip up the wires of every net whose pins changed or moved
set after [net_signatures]
set ripped 0
dict for {name pins} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr ripped
  }
}
utl::info FLW 85 "$ripped nets rerouted after the repair"
global_route -end_incremental
filler_placement $::kit_cells_fill
check_placement -verbose
connect_supplies
detailed_route -output_drc $build/reports/8_eco_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1

# antennas on the rerouted nets
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] eq "CORE_ANTENNACELL" } {
      set diode [$master getName]
    }
  }
}
check_antennas -report_file $build/reports/8_eco_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
set round 0
while { $antenna_nets > 0 && $round < $::env(ANTENNA_ITERATIONS) } {
  incr round
  utl::info FLW 86 "antenna repair round $round for $antenna_nets nets"
  remove_fillers
  repair_antennas $diode -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  filler_placement $::kit_cells_fill
  check_placement -verbose
  connect_supplies
  detailed_route -output_drc $build/reports/8_eco_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  check_antennas -report_file $build/reports/8_eco_antenna.rpt
  set antenna_nets [ant::antenna_violation_count]
}

set violations [drt::detailed_route_num_drvs]
utl::info FLW 87 "$violations router violations, $antenna_nets nets breaking the antenna rule after the ECO"
if { $violations > 0 || $antenna_nets > 0 } {
  write_db $build/8_eco_failed.odb
  utl::error FLW 88 "the ECO left $violations violations and $antenna_nets antenna nets, see $build/8_eco_failed.odb"
}
write_db $build/8_eco.odb
