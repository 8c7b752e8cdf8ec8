# Probe N1 (runs/r28_release.rst): flow/7_grt.tcl up to the reroute after the
# hold repair, with per-net slack before and TopMetal1 guides after. Run with
# openroad -no_init -exit from the top of a copy of the checkout whose build
# folder holds a run's stage files up to the clock tree (R28's or R29's),
# with the environment of runs/n1_env.sh, at one thread, as it was run.
# PROBE_TAG names the output files, PROBE_END_PCT and PROBE_END_RES change
# the -end_incremental call, PROBE_PRE_PCT sets the percentage just before it.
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
set tag [expr { [info exists ::env(PROBE_TAG)] ? $::env(PROBE_TAG) : "base" }]
set t0 [clock seconds]
proc stamp { what } { utl::info PRB 1 "[expr { [clock seconds] - $::t0 }] s: $what" }

source flow/common.tcl
source flow/timing_report.tcl

read_db $build/6_cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYER_HORIZONTAL)-$::env(CLOCK_LAYER_VERTICAL)
set_dont_use [concat $::kit_dont_use $::kit_cells_hold]
set block [ord::get_db_block]

set diode ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] eq "CORE_ANTENNACELL" } {
      set diode $master
    }
  }
}
foreach pin [$diode getMTerms] {
  if { [$pin getSigType] eq "SIGNAL" } {
    set diode_pin [$pin getName]
  }
}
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

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc congestion_table { log } {
  set lines [split $log \n]
  set start [lsearch -glob $lines "*Final congestion report*"]
  set end [lsearch -start $start -regexp $lines {^Total\s}]
  return [join [lrange $lines [expr { $start + 1 }] $end] \n]
}

# per net: guide signature and TopMetal1 guide length (um)
proc guide_state { } {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "SIGNAL" } { continue }
    set sig {}
    set tm1 0.0
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set b [$guide getBox]
      lappend sig "$layer [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
      if { $layer eq "TopMetal1" } {
        set tm1 [expr { $tm1 + max([$b dx], [$b dy]) / 1000.0 }]
      }
    }
    dict set state [$net getName] [list [llength $sig] [lsort $sig] $tm1]
  }
  return $state
}

proc tm1_summary { state } {
  set n 0; set total 0.0
  dict for {name value} $state {
    set tm1 [lindex $value 2]
    if { $tm1 > 0 } { incr n; set total [expr { $total + $tm1 }] }
  }
  return [format "%d signal nets with TopMetal1 guides, %.0f um" $n $total]
}

utl::teeStringBegin
global_route -congestion_report_file $build/reports/7_congestion.rpt -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -critical_nets_percentage $::env(GRT_CRITICAL_NETS) -resistance_aware -allow_congestion -verbose
set congestion [congestion_table [utl::teeStringEnd]]
stamp "first route"
puts "PROBE first route congestion\n$congestion"

estimate_parasitics -global_routing
stage_slack "global route"

# PROBE_PRE_AT early puts the pre-step here, before the repairs
set pre_at [expr { [info exists ::env(PROBE_PRE_AT)] ? $::env(PROBE_PRE_AT) : "late" }]
proc pin_slack { iterm } {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { $pin eq "" } { return 1e30 }
  set s [get_property $pin slack_max]
  if { [string is double -strict $s] } { return $s }
  return 1e30
}
set moved ""
if { [info exists ::env(PROBE_PRE)] && $pre_at eq "early" } {
  set grid [$block getGCellGrid]
  set gx [$grid getGridX]
  set gy [$grid getGridY]
  set tile [expr { [lindex $gx 2] - [lindex $gx 1] }]
  proc gcell_index { list value } {
    set i 0
    foreach v $list { if { $v > $value } { break }; incr i }
    return [expr { $i - 1 }]
  }
  proc center { inst } {
    set box [$inst getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]] || [$inst isFixed] || [$inst isDoNotTouch] } { continue }
    lassign [$inst getLocation] x y
    set newx [expr { $x + 2 * $tile }]
    lassign [center $inst] cx cy
    set bx [gcell_index $gx [expr { $cx + 2 * $tile }]]
    set by [gcell_index $gy $cy]
    set ok 1
    set distances {}
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } { continue }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0 } { set ok 0; break }
      foreach other [$net getITerms] { if { $other ne $iterm } { set far $other } }
      lassign [center [$far getInst]] ox oy
      set distance [expr { abs([gcell_index $gx $ox] - $bx) + abs([gcell_index $gy $oy] - $by) }]
      set slack [expr { min([pin_slack $iterm], [pin_slack $far]) }]
      lappend distances "[$net getName] $distance $slack"
      if { $::env(PROBE_PRE) eq "short" && ($distance < 1 || $distance > 3) } { set ok 0; break }
      if { $::env(PROBE_PRE) eq "long" && ($distance < 8 || $slack > 1e20) } { set ok 0; break }
    }
    if { $ok && [llength $distances] == 2 } { set moved $inst; break }
  }
  puts "PROBE pre-step moves [$moved getName] by [expr { 2 * $tile }] dbu: nets, gcells, slack: $distances"
  set origin [$moved getLocation]
  global_route -start_incremental
  $moved setLocation $newx $y
  set flags {}
  if { ![info exists ::env(PROBE_PRE_RES)] || $::env(PROBE_PRE_RES) } { lappend flags -resistance_aware }
  utl::teeStringBegin
  global_route -end_incremental -verbose {*}$flags
  set prelog [utl::teeStringEnd]
  regexp {rerouting (\d+) nets} $prelog -> prenets
  puts "PROBE pre-step rerouted $prenets nets with options '$flags'"
}


proc electrical_violations { } {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [regexp -all {VIOLATED} [utl::redirectStringEnd]]
}
set electrical [electrical_violations]
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
set setup [worst_slack max slow]
set hold [expr { min([worst_slack min fast], [worst_slack min slow]) }]
if { $setup < $::env(GRT_SETUP_MARGIN) } {
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
}
# optional pre-step: move one buffer or inverter by two gcells and reroute
# its two nets alone with -resistance_aware, so that FastRoute's last
# layer-assigned nets are those two. PROBE_PRE short picks nets that end 1 to
# 3 gcells long (never res-aware), long picks constrained nets of 8 gcells or
# more (res-aware in an incremental route). The buffer goes back after the
# main -start_incremental, so the main reroute takes its nets again.
if { [info exists ::env(PROBE_PRE)] && $pre_at eq "late" } {
  set grid [$block getGCellGrid]
  set gx [$grid getGridX]
  set gy [$grid getGridY]
  set tile [expr { [lindex $gx 2] - [lindex $gx 1] }]
  proc gcell_index { list value } {
    set i 0
    foreach v $list { if { $v > $value } { break }; incr i }
    return [expr { $i - 1 }]
  }
  proc center { inst } {
    set box [$inst getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]] || [$inst isFixed] || [$inst isDoNotTouch] } { continue }
    lassign [$inst getLocation] x y
    set newx [expr { $x + 2 * $tile }]
    lassign [center $inst] cx cy
    set bx [gcell_index $gx [expr { $cx + 2 * $tile }]]
    set by [gcell_index $gy $cy]
    set ok 1
    set distances {}
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } { continue }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0 } { set ok 0; break }
      foreach other [$net getITerms] { if { $other ne $iterm } { set far $other } }
      lassign [center [$far getInst]] ox oy
      set distance [expr { abs([gcell_index $gx $ox] - $bx) + abs([gcell_index $gy $oy] - $by) }]
      set slack [expr { min([pin_slack $iterm], [pin_slack $far]) }]
      lappend distances "[$net getName] $distance $slack"
      if { $::env(PROBE_PRE) eq "short" && ($distance < 1 || $distance > 3) } { set ok 0; break }
      if { $::env(PROBE_PRE) eq "long" && ($distance < 8 || $slack > 1e20) } { set ok 0; break }
    }
    if { $ok && [llength $distances] == 2 } { set moved $inst; break }
  }
  puts "PROBE pre-step moves [$moved getName] by [expr { 2 * $tile }] dbu: nets, gcells, slack: $distances"
  set origin [$moved getLocation]
  global_route -start_incremental
  $moved setLocation $newx $y
  set flags {}
  if { ![info exists ::env(PROBE_PRE_RES)] || $::env(PROBE_PRE_RES) } { lappend flags -resistance_aware }
  utl::teeStringBegin
  global_route -end_incremental -verbose {*}$flags
  set prelog [utl::teeStringEnd]
  regexp {rerouting (\d+) nets} $prelog -> prenets
  puts "PROBE pre-step rerouted $prenets nets with options '$flags'"
}

set before [guide_state]
puts "PROBE after first route and repairs: [tm1_summary $before]"
global_route -start_incremental
if { $moved ne "" } {
  $moved setLocation {*}$origin
  puts "PROBE [$moved getName] back at $origin"
}
if { $hold < $::env(GRT_HOLD_MARGIN) } {
  estimate_parasitics -placement
  unset_dont_use $::kit_cells_hold
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
  set_dont_use $::kit_cells_hold
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
}
detailed_placement
stamp "hold repair and legalization"

# slack of every signal net on the current (placement) parasitics
set hold_cells $::kit_cells_hold
set slacks [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } { continue }
  set worst 1e30
  set hold_net 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] in $hold_cells } { set hold_net 1 }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "" } { continue }
    set s [get_property $pin slack_max]
    if { [string is double -strict $s] && $s < $worst } { set worst $s }
  }
  foreach bterm [$net getBTerms] {
    set port [get_ports -quiet [$bterm getName]]
    if { $port eq "" } { continue }
    set s [get_property $port slack_max]
    if { [string is double -strict $s] && $s < $worst } { set worst $s }
  }
  dict set slacks [$net getName] [list $worst $hold_net]
}
stamp "net slacks"
puts "PROBE worst setup before reroute: [worst_slack max slow]"

if { [info exists ::env(PROBE_PRE_PCT)] } {
  grt::set_critical_nets_percentage $::env(PROBE_PRE_PCT)
  puts "PROBE critical nets percentage set to $::env(PROBE_PRE_PCT) before the reroute"
}
set extra {}
if { [info exists ::env(PROBE_END_PCT)] } {
  lappend extra -critical_nets_percentage $::env(PROBE_END_PCT)
}
if { [info exists ::env(PROBE_END_RES)] && $::env(PROBE_END_RES) } {
  lappend extra -resistance_aware
}
puts "PROBE end call extra options: $extra"
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $build/reports/7_congestion.rpt -verbose {*}$extra
set log [utl::teeStringEnd]
set congestion [congestion_table $log]
regexp {rerouting (\d+) nets} $log -> rerouted
stamp "reroute"
puts "PROBE reroute took $rerouted nets"
puts "PROBE reroute congestion\n$congestion"
set after [guide_state]
puts "PROBE after reroute: [tm1_summary $after]"

# one line per signal net: name, slack before the reroute, hold-cell net,
# new (no guides before), guides changed, TopMetal1 um before and after
set out [open probe_$tag.nets w]
dict for {name value} $after {
  lassign $value count sig tm1
  set slack 1e30; set hold_net 0
  if { [dict exists $slacks $name] } { lassign [dict get $slacks $name] slack hold_net }
  set new [expr { $count > 0 }]; set changed 0; set tm1_before 0.0
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] count0 sig0 tm1_before
    set new [expr { $count0 == 0 && $count > 0 }]
    set changed [expr { $count0 > 0 && $sig0 ne $sig }]
  }
  puts $out "$name $slack $hold_net $new $changed $tm1_before $tm1"
}
close $out

estimate_parasitics -global_routing
stage_slack "global route after repair"
stamp "done"
