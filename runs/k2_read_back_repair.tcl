# Probe K2: on R25's global-route database, the BIST read-back registers take
# EXTRA ns of setup uncertainty over clk_core's 0.35 ns, setup is repaired to
# 0.1 ns as global route does, the uncertainty is taken off, and the
# setup-path step-up of flow/timing_report.tcl (0.54 ns, 0.5 ns window) follows.
# Needs flow/timing_report.tcl of 5e598e2 or later.
#   EXTRA=0.3 openroad -exit -no_init runs/k2_read_back_repair.tcl
source flow/common.tcl
source flow/timing_report.tcl
read_db $build/7_grt.odb
set ::clock_tree_built 1
read_constraints
set_dont_use [concat $::kit_dont_use $::kit_cells_hold]
estimate_parasitics -global_routing
puts "K2 start [worst_slack max slow]"
set pins [get_pins -of_objects [get_cells u_bist_bus.bist_dout*] -filter "direction==input && name==CLK"]
puts "K2 [llength $pins] clock pins"
set_clock_uncertainty -setup [expr {0.35 + $::env(EXTRA)}] $pins
puts "K2 with extra $::env(EXTRA): [worst_slack max slow]"
set t [clock seconds]
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -repair_tns 100
puts "K2 repair took [expr {[clock seconds]-$t}] s: [worst_slack max slow]"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "K2 rerouted, with extra: [worst_slack max slow]"
unset_clock_uncertainty -setup $pins
puts "K2 rerouted, without extra: setup [worst_slack max slow] hold [worst_slack min fast]"
global_route -start_incremental
set n [step_up_setup_drivers 0.54 0.5]
estimate_parasitics -global_routing
puts "K2 stepped $n: [worst_slack max slow]"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "K2 final: setup [worst_slack max slow] hold [worst_slack min fast]"
foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
  puts [format "K2 end %-50s %8.3f" [get_full_name [get_property $path endpoint]] [sta::time_sta_ui [get_property $path slack]]]
}
foreach e {19 57 48 63 34 59} {
  set p [find_timing_paths -path_delay max -scenes slow -to [get_pins "u_bist_bus.bist_dout\\\[$e\\\]\$_DFF_PN0_/D"]]
  puts "K2 bist_dout $e [sta::time_sta_ui [get_property $p slack]]"
}
exit
