# Probe T1: where the core reset tree's slew rises after global route.
# Walks the designed tree from tree_core_reset_root through every buffer
# (later repairs' buffers included) at the slow corner and lists the
# fifteen input pins with the highest slew, each with its driver, the
# driver's cell and the net's pin count, and the cell kinds of the sinks.
# Run from the checkout with the flow's environment:
#   STAGE=7_grt (estimate_parasitics -global_routing), 8_drt or 9_final
#   (the stage's extracted <stage>_<corner>.spef)
#   BUILD_DIR=... KIT_DIR=... CORNERS="slow fast" THREADS=1 \
#   SDC_FILE=constraints/ebla_dds.sdc openroad -no_init -exit runs/t1_core_reset.tcl
source flow/common.tcl
source flow/timing_report.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints
if { $stage eq "7_grt" } {
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/${stage}_$corner.spef
  }
}
set root [[ord::get_db_block] findInst tree_core_reset_root]
if { $root eq "NULL" } {
  utl::error FLW 910 "no tree_core_reset_root in $stage"
}
set pins {}
set sinks {}
set frontier [list $root]
while { [llength $frontier] } {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set cell [$load getInst]
        lappend pins [list [pin_slew [tree_pin $load]] \
          "[$cell getName]/[[$load getMTerm] getName] [[$cell getMaster] getName]\
 <- [$inst getName] [[$inst getMaster] getName], net [$net getName] of [llength [$net getITerms]] pins"]
        if { [tree_is_buffer $cell] } {
          lappend next $cell
        } else {
          dict incr sinks [[$cell getMaster] getName]
        }
      }
    }
  }
  set frontier $next
}
if { [llength $pins] == 0 } {
  utl::error FLW 911 "the core reset tree has no pins"
}
puts "probe T1 at $stage: [llength $pins] tree pins; slowest (ns, slow):"
foreach entry [lrange [lsort -real -decreasing -index 0 $pins] 0 14] {
  puts [format "  %.3f %s" {*}$entry]
}
puts "sinks: $sinks"
exit
