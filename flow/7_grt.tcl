foreach {name value} {
  GRT_CONGESTION_ITERATIONS 50
  GRT_SLEW_MARGIN 20
  GRT_CAP_MARGIN 20
  CLOCK_LAYER_HORIZONTAL Metal5
  CLOCK_LAYER_VERTICAL TopMetal1
} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $value
  }
}

source flow/common.tcl
source flow/timing_report.tcl

read_db $build/6_cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYER_HORIZONTAL)-$::env(CLOCK_LAYER_VERTICAL)
set_dont_use [concat $::kit_dont_use $::kit_cells_hold]
set block [ord::get_db_block]

# diode cell
set diode ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] eq "CORE_ANTENNACELL" } {
      set diode $master
    }
  }
}
if { $diode eq "" } {
  utl::error FLW 71 "the kit offers no antenna diode"
}
foreach pin [$diode getMTerms] {
  if { [$pin getSigType] eq "SIGNAL" } {
    set diode_pin [$pin getName]
  }
}

# input diodes
# The block's abstract carries no antenna figures, so a long wire at the chip
# level can break the rule at an input's first gate unseen. Every input gets a
# diode beside its first cell.
set diodes 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set sink [lindex [$net getITerms] 0]
  if { $sink eq "" } {
    continue
  }
  set name "input_diode_[regsub -all {[^A-Za-z0-9_]} [$port getName] _]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation {*}[[$sink getInst] getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm $diode_pin] connect $net
  incr diodes
}
utl::info FLW 72 "$diodes input diodes placed"
detailed_placement
connect_supplies

# layer adjustments
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the final table of the router's log, layer by layer
proc congestion_table { log } {
  set lines [split $log \n]
  set start [lsearch -glob $lines "*Final congestion report*"]
  set end [lsearch -start $start -regexp $lines {^Total\s}]
  if { $start < 0 || $end < 0 } {
    utl::error FLW 73 "no congestion report in the global router's log"
  }
  return [join [lrange $lines [expr { $start + 1 }] $end] \n]
}

proc total_overflow { table } {
  regexp {/\s*(\d+)\s*$} [lindex [split $table \n] end] -> overflow
  return $overflow
}

proc congestion_stop { stage overflow } {
  global build
  set picture $build/reports/7_congestion.png
  gui::show [join [list \
    {gui::set_display_controls "Nets/*" visible false} \
    {gui::set_display_controls "Heat Maps/Routing Congestion" visible true} \
    {gui::set_heatmap Routing rebuild} \
    "save_image -width 1200 $picture"] \n] false
  utl::error FLW 74 "$stage: total overflow $overflow, see $build/reports/7_congestion.rpt and $picture"
}

# The worst nets by slack are routed for resistance, which takes their long
# runs up to Metal5 and TopMetal1 (30 times less resistance than Metal2 to
# Metal4 per um).
utl::teeStringBegin
global_route -congestion_report_file $build/reports/7_congestion.rpt -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -critical_nets_percentage $::env(GRT_CRITICAL_NETS) -resistance_aware -allow_congestion -verbose
set congestion [congestion_table [utl::teeStringEnd]]
set overflow [total_overflow $congestion]
if { $overflow > 0 } {
  congestion_stop "global route" $overflow
}

estimate_parasitics -global_routing
stage_slack "global route"

# repair where needed
proc electrical_violations { } {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [regexp -all {VIOLATED} [utl::redirectStringEnd]]
}

# Slew and capacitance are repaired to below their limits, because extraction
# gives long nets more capacitance than the estimate (SRAM BIST inputs and read
# data broke the limits by up to 25% after extraction).
set electrical [electrical_violations]
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
set setup [worst_slack max slow]
set hold [expr { min([worst_slack min fast], [worst_slack min slow]) }]
if { $setup < $::env(GRT_SETUP_MARGIN) } {
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
}
# Hold is repaired on placement parasitics. On global routes every delay cell
# rerouted its nets through the congested maze, and 1,492 endpoints had not
# ended their first pass after 25 minutes. The router is put in incremental
# mode first, so that it takes the new nets and routes them at its end.
global_route -start_incremental
if { $hold < $::env(GRT_HOLD_MARGIN) } {
  estimate_parasitics -placement
  unset_dont_use $::kit_cells_hold
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
  set_dont_use $::kit_cells_hold
  # Hold delay cells are weak drivers and can land on long nets. The wire
  # length limit is left to placement, because on global routes it ran for
  # over 30 minutes without ending its first pass.
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
}
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $build/reports/7_congestion.rpt -verbose
set congestion [congestion_table [utl::teeStringEnd]]
set overflow [total_overflow $congestion]
if { $overflow > 0 } {
  congestion_stop "global route after repair" $overflow
}
estimate_parasitics -global_routing
stage_slack "global route after repair"

# The read-back allowance (flow/timing_report.tcl) is counted from here on.
# Set at the start of the stage (run R27), it left the reroute after the hold
# repair above with little TopMetal1 for the signals: 23.3 mm of R27's 6.2 m
# of routed signal wire against 113.9 mm on R25, too little for the TopMetal1
# estimate to be checked against extraction. Set here, the reroute gives
# TopMetal1 the amount of R25 (probe M1: demand 41,814 against 17,546, 4,581
# signal nets), and the setup repair below and flow/7_2_grt_repair.tcl count
# it. How the allowance changes the router's layer choice was not traced.
set_read_back_allowance

# setup again
# The hold repair and its legalization cost setup on the global routes (run
# R7: +0.116 to -0.327 ns at one endpoint), so setup is repaired once more.
# The diodes and jumpers of the antenna repair below can cost setup again
# (run R10: +0.114 to -0.189 ns at one endpoint), so the stage's last repair
# is in flow/7_2_grt_repair.tcl.
if { [worst_slack max slow] < $::env(GRT_SETUP_MARGIN) } {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $build/reports/7_congestion.rpt -verbose
  set congestion [congestion_table [utl::teeStringEnd]]
  set overflow [total_overflow $congestion]
  if { $overflow > 0 } {
    congestion_stop "global route after setup repair" $overflow
  }
  estimate_parasitics -global_routing
  stage_slack "global route after setup repair"
}

# antennas
repair_antennas [$diode getName] -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)

check_placement -verbose
connect_supplies
check_antennas -report_file $build/reports/7_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
utl::info FLW 75 "$antenna_nets nets break the antenna rule after repair"

estimate_parasitics -global_routing
check_constraints

set report [open $build/reports/7_grt.rpt w]
puts $report "$congestion\n"
puts $report "input diodes $diodes"
puts $report "electrical violations before repair $electrical, after [electrical_violations]"
puts $report "nets breaking the antenna rule $antenna_nets\n"
timing_report $report
close $report
stage_slack "global route, antennas repaired"

write_db $build/7_1_grt.odb
