# Probe K1, first step: on R25's routed database before the ECO, the 60 worst
# setup endpoints at slow, then the three drivers of the worst path
# (bist_sel[0] to u_bist_bus.bist_dout[19]) one and two drive strengths up.
#   openroad -exit -no_init runs/k1_three_drivers.tcl
source flow/common.tcl
source flow/timing_report.tcl
read_db $build/8_drt.odb
set ::clock_tree_built 1
read_constraints
foreach corner $::env(CORNERS) { read_spef -corner $corner $build/8_drt_$corner.spef }
puts "K1 pre-ECO worst setup slow [worst_slack max slow]"
set n 0
foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 60 -endpoint_path_count 1] {
  set s [get_property $path slack]
  puts [format "K1 end %-50s %8.3f start %s" [get_full_name [get_property $path endpoint]] [sta::time_sta_ui $s] [get_full_name [get_property $path startpoint]]]
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
foreach inst {place17767 place17589 place17312} {
  set i [[ord::get_db_block] findInst $inst]
  puts "K1 $inst [[$i getMaster] getName]"
  $i swapMaster [next_drive [$i getMaster]]
}
puts "K1 after one step-up: worst setup slow [worst_slack max slow]"
report_checks -path_delay max -scenes slow -through [get_pins place17767/X] -fields {slew cap} -digits 3
foreach inst {place17767 place17589 place17312} {
  set i [[ord::get_db_block] findInst $inst]
  $i swapMaster [next_drive [$i getMaster]]
  puts "K1 $inst now [[$i getMaster] getName]"
}
puts "K1 after two step-ups: worst setup slow [worst_slack max slow]"
report_checks -path_delay max -scenes slow -through [get_pins place17767/X] -fields {slew cap} -digits 3
exit
