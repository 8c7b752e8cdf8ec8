# Probe K1, first part: on R25's global-route database (build/ebla_dds/7_grt.odb
# of a checkout of 7f31e7c), the drivers that a step-up rule would pick, for
# four variants (slew limit, window above the worst setup slack at slow;
# window 100 means every driver). Each list is written to
# $env(K1_OUT)/k1_VARIANT.txt for runs/k1_step_up_drt.tcl.
# Run from the checkout with the flow's environment (DESIGN, CORNERS="slow fast",
# BUILD_DIR, KIT_DIR, NETLIST, SDC_FILE, THREADS) and K1_OUT set:
#   openroad -exit -no_init runs/k1_step_up_grt.tcl
source flow/common.tcl
source flow/timing_report.tcl
read_db $build/7_grt.odb
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing
set worst [worst_slack max slow]
puts "K1G grt worst setup slow $worst"
foreach {variant limit window} {A 0.54 100 B 0.54 0.5 C 0.50 0.7 D 0.45 0.7} {
  set drivers {}
  if { $window >= 100 } {
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if { [$master getType] ne "CORE" || [$inst isDoNotTouch] } { continue }
      if { [next_drive $master] eq "" } { continue }
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK" } { continue }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if { $pin ne "" && [pin_slew $pin] > $limit } { lappend drivers [$inst getName] }
        break
      }
    }
  } else {
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max [expr {$worst + $window}]] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] ne "output" } { continue }
        if { [pin_slew $pin] <= $limit } { continue }
        set iterm [sta::sta_to_db_pin $pin]
        if { $iterm eq "" || $iterm eq "NULL" } { continue }
        set inst [$iterm getInst]
        if { [next_drive [$inst getMaster]] eq "" } { continue }
        if { [lsearch -exact $drivers [$inst getName]] < 0 } { lappend drivers [$inst getName] }
      }
    }
  }
  set f [open $::env(K1_OUT)/k1_$variant.txt w]; puts $f $drivers; close $f
  puts "K1G variant $variant limit $limit window $window: [llength $drivers] drivers"
}
exit
