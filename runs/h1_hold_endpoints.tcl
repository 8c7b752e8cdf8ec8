# Probe H1: global route's hold estimate against the routed extraction,
# endpoint by endpoint. Lists every hold path at the fast corner within
# WINDOW ns of slack: endpoint, startpoint, slack, data arrival, required
# time (arrival less slack: capture clock and hold time), the launch
# clock's arrival at the startpoint and the data path's own delay. Run
# from the checkout with the flow's environment, once a stage:
#   STAGE=grt (7_grt.odb, estimate_parasitics -global_routing) or
#   STAGE=drt (8_drt.odb with 8_drt_<corner>.spef, the ECO's input)
#   BUILD_DIR=... KIT_DIR=... CORNERS="slow fast" THREADS=2 \
#   SDC_FILE=constraints/ebla_dds.sdc WINDOW=0.3 OUT=grt.csv \
#   openroad -no_init -exit runs/h1_hold_endpoints.tcl
# runs/h1_hold_compare.py compares the two lists.
source flow/common.tcl
source flow/timing_report.tcl
set stage $::env(STAGE)
if { $stage eq "grt" } {
  read_db $build/7_grt.odb
} elseif { $stage eq "drt" } {
  read_db $build/8_drt.odb
} else {
  utl::error FLW 900 "STAGE is grt or drt, not $stage"
}
set ::clock_tree_built 1
read_constraints
if { $stage eq "grt" } {
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/8_drt_$corner.spef
  }
}
stage_slack "probe H1 at $stage"
set out [open $::env(OUT) w]
puts $out "endpoint,startpoint,slack,arrival,required,launch_clock,capture_clock,data_delay"
set count 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $::env(WINDOW)] {
  set points [get_property $path points]
  set launch_clock [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set required [expr { $arrival - [get_property $path slack] }]
  set capture [get_full_name [get_property $path endpoint_clock_pin]]
  puts $out [format "%s,%s,%.4f,%.4f,%.4f,%.4f,%s,%.4f" \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
    [get_property $path slack] $arrival $required $launch_clock $capture [expr { $arrival - $launch_clock }]]
  incr count
}
close $out
if { $count == 0 } {
  utl::error FLW 901 "no hold path within $::env(WINDOW) ns"
}
utl::info FLW 902 "$count hold endpoints within $::env(WINDOW) ns written to $::env(OUT)"
exit
