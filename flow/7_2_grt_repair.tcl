foreach {name value} {
  GRT_SLEW_MARGIN 20
  GRT_CAP_MARGIN 20
} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $value
  }
}

source flow/common.tcl
source flow/timing_report.tcl

read_db $build/7_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_read_back_allowance
if { ![grt::have_routes] } {
  utl::error FLW 77 "7_1_grt.odb holds no global route"
}
set_dont_use [concat $::kit_dont_use $::kit_cells_hold]

# last repairs
# The antenna repair's diodes and jumpers come after the first session's last
# repair, and the resizer stops there on its own parasitics (EST-0104). This
# session reads them from the saved routes afresh, so its figure is the
# stage's own.
estimate_parasitics -global_routing
stage_slack "global route after antennas"
set repaired 0

# The first session repairs hold on placement parasitics. On global routes
# run E1 then read -0.123 ns at fast on 13 endpoints (scan paths between bank
# groups with 0.39 ns of clock skew) and 338 below the margin. Repaired here
# on global routes it took 57 s, and setup is repaired after it.
if { min([worst_slack min fast], [worst_slack min slow]) < $::env(GRT_HOLD_MARGIN) } {
  global_route -start_incremental
  unset_dont_use $::kit_cells_hold
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
  set_dont_use $::kit_cells_hold
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/7_2_congestion.rpt -verbose
  estimate_parasitics -global_routing
  stage_slack "global route after hold repair"
  set repaired 1
}

if { [worst_slack max slow] < $::env(GRT_SETUP_MARGIN) } {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/7_2_congestion.rpt -verbose
  estimate_parasitics -global_routing
  set repaired 1
}

# slow drivers
# Placement holds slew to FLOW_MAX_TRANSITION on its own estimate, but global
# routes give longer nets: in run R18 the worst path at sign-off ran through
# place17024, an sg13g2_buf_1 at 1.142 ns on 181 fF on global routes and
# 1.34 ns on 213 fF extracted. Its path was 0.522 ns above the worst on global
# routes, just outside the window that the step-up then looked at, and moved
# to the worst once extracted. So every driver, on any path, whose slew on
# the global routes is over STEP_UP_SLEW takes the next drive strength of its
# function: STEP_UP_SLEW is the 0.75 ns target divided by that net's ratio of
# extracted to estimated capacitance (1.18).
# Drivers on setup paths within GRT_SETUP_WINDOW of the worst take the
# next strength at the lower GRT_SETUP_SLEW (flow/config.mk), since a long
# net's coupling to parallel wires raises its extracted capacitance by up to
# 1.40 times its global-route figure.
# The step-up comes after the hold and setup repairs: in this session the
# resizer stops with EST-0104 in any repair after an incremental route of
# changes that it did not make itself (seen in R19 after the step-up, with
# the step-up made by odb or by replace_cell alike). A setup repair after it
# is therefore tried only where setup falls below the margin, and left to
# the ECO with a warning if the resizer stops.
set stepped 0
global_route -start_incremental
for { set round 1 } { $round <= 3 } { incr round } {
  set count [step_up_slow_outputs $::env(STEP_UP_SLEW)]
  estimate_parasitics -global_routing
  set setup_count [step_up_setup_drivers $::env(GRT_SETUP_SLEW) $::env(GRT_SETUP_WINDOW)]
  utl::info FLW 175 "round $round: $count slow drivers and $setup_count slow drivers on setup paths stepped up"
  incr count $setup_count
  if { $count == 0 } {
    break
  }
  incr stepped $count
  estimate_parasitics -global_routing
}
if { $stepped > 0 } {
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/7_2_congestion.rpt -verbose
  estimate_parasitics -global_routing
  stage_slack "global route after the step-up of $stepped slow drivers"
  if { [worst_slack max slow] < $::env(GRT_SETUP_MARGIN) } {
    global_route -start_incremental
    if { [catch { repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 } message] } {
      utl::warn FLW 168 "setup repair after the step-up left to the ECO: $message"
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/7_2_congestion.rpt -verbose
    estimate_parasitics -global_routing
  }
  set repaired 1
} else {
  global_route -end_incremental
}
utl::info FLW 167 "$stepped slow drivers stepped up"

# antennas of the repairs above
# The hold buffers, resizes and step-ups of this session bring new antenna
# violations on the global routes: R15 left 61 nets here, and detailed
# routing then found 168, whose first repair round took 2 h 19 min. They are
# repaired here on the global routes, and setup is repaired once more if the
# diodes take it below zero. The stage's figure below is that of the final
# database.
check_antennas -report_file $build/reports/7_2_antenna_before.rpt
set antenna_nets [ant::antenna_violation_count]
if { $antenna_nets > 0 } {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] eq "CORE_ANTENNACELL" } {
        set diode [$master getName]
      }
    }
  }
  utl::info FLW 133 "$antenna_nets nets break the antenna rule after this session's repairs"
  repair_antennas $diode -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  estimate_parasitics -global_routing
  stage_slack "global route after the second antenna repair"
  if { [worst_slack max slow] < 0 } {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -repair_tns 100
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/7_2_congestion.rpt -verbose
    estimate_parasitics -global_routing
  }
  set repaired 1
}

check_placement -verbose
connect_supplies
check_antennas -report_file $build/reports/7_2_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
check_constraints

set report [open $build/reports/7_grt.rpt a]
puts $report "\nafter the antenna repair, in a session of its own"
puts $report "repaired again: [expr { $repaired ? {yes} : {no} }]"
puts $report "nets breaking the antenna rule $antenna_nets\n"
timing_report $report
close $report
stage_slack "global route, final"
utl::info FLW 76 "reports in $build/reports/7_grt.rpt"

write_db $build/7_grt.odb
