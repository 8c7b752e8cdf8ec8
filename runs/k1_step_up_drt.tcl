# Probe K1, second part: on R25's routed database before the ECO
# (build/ebla_dds/8_drt.odb with 8_drt_slow.spef and 8_drt_fast.spef), the
# drivers of one list of runs/k1_step_up_grt.tcl take their next drive
# strength, and the worst setup endpoints are listed on the routed
# extraction (net parasitics unchanged, pin loads and drives new).
#   VARIANT=B openroad -exit -no_init runs/k1_step_up_drt.tcl
source flow/common.tcl
source flow/timing_report.tcl
read_db $build/8_drt.odb
set ::clock_tree_built 1
read_constraints
foreach corner $::env(CORNERS) { read_spef -corner $corner $build/8_drt_$corner.spef }
set f [open $::env(K1_OUT)/k1_$::env(VARIANT).txt]; set drivers [read $f]; close $f
set n 0
foreach name $drivers {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } { continue }
  set next [next_drive [$inst getMaster]]
  if { $next ne "" } { $inst swapMaster $next; incr n }
}
puts "K1 variant $::env(VARIANT): $n swapped; pre-ECO worst setup slow [worst_slack max slow], hold fast [worst_slack min fast] slow [worst_slack min slow]"
foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 8 -endpoint_path_count 1] {
  puts [format "K1 %s end %-50s %8.3f" $::env(VARIANT) [get_full_name [get_property $path endpoint]] [sta::time_sta_ui [get_property $path slack]]]
}
exit
