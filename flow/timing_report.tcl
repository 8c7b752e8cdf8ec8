proc slack_summary { report path_delay corner } {
  foreach group [lsort [sta::path_group_names]] {
    set paths [find_timing_paths -path_delay $path_delay -scenes $corner -path_group [list $group] \
      -group_path_count 1000000 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    foreach path $paths {
      set total [expr { $total + min(0.0, [get_property $path slack]) }]
    }
    puts $report [format "%-12s %-6s %-6s %9.3f %10.3f %8d" $group $corner $path_delay $worst $total [llength $paths]]
  }
}

proc worst_paths { report path_delay corner count } {
  puts $report "\nworst $path_delay paths at $corner: slack, startpoint, endpoint"
  foreach path [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "%8.3f  %-55s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

proc timing_report { report } {
  puts $report [format "%-12s %-6s %-6s %9s %10s %8s" group corner check wns tns endpoints]
  slack_summary $report max slow
  slack_summary $report min fast
  slack_summary $report min slow
  puts $report ""
  utl::redirectStringBegin
  report_design_area
  puts $report [string trim [utl::redirectStringEnd]]
  worst_paths $report max slow 20
  worst_paths $report min fast 10
  worst_paths $report min slow 10
  signal_tree_report $report
}

proc worst_slack { path_delay corner } {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $path_delay]]
}

proc stage_slack { stage } {
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
  utl::info FLW 70 [format "%s: setup wns %.3f tns %.3f at slow, hold wns %.3f at fast and %.3f at slow" \
    $stage [worst_slack max slow] $tns [worst_slack min fast] [worst_slack min slow]]
}

# Designed trees of flow/signal_trees.tcl, walked from each root buffer down
# through every buffer, those of later repairs included: levels
# of buffering to the deepest sink, sinks, the worst slew at slow on any pin
# of the tree, and the insertion delay at slow from the root's input to the
# latest sink.
proc tree_is_buffer { inst } {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr { $cell ne "" && [get_property $cell is_buffer] }]
}

proc tree_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the larger of two timing values that are numbers; an unconstrained pin has
# none and gives -1e9
proc timing_max { a b } {
  set best -1e9
  foreach value [list $a $b] {
    if { [string is double -strict $value] && $value == $value && abs($value) < 1e6 } {
      set best [expr { max($best, $value) }]
    }
  }
  return $best
}

proc tree_arrival { pin } {
  return [timing_max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
}

proc signal_tree_report { report } {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match tree_*_root [$inst getName]] } {
      lappend roots $inst
    }
  }
  puts $report "\ndesigned trees at slow: levels, sinks, worst slew, insertion delay (ns)"
  foreach root [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $roots] {
    set input ""
    foreach iterm [$root getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
    set start [tree_arrival [tree_pin $input]]
    set worst_slew [pin_slew [tree_pin $input]]
    set frontier [list [list $root 1]]
    set levels 0
    set sinks 0
    set latest $start
    while { [llength $frontier] > 0 } {
      set next {}
      foreach item $frontier {
        lassign $item inst depth
        set levels [expr { max($levels, $depth) }]
        foreach iterm [$inst getITerms] {
          if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            if { ![$load isInputSignal] } {
              continue
            }
            set pin [tree_pin $load]
            set worst_slew [expr { max($worst_slew, [pin_slew $pin]) }]
            if { [tree_is_buffer [$load getInst]] } {
              lappend next [list [$load getInst] [expr { $depth + 1 }]]
            } else {
              incr sinks
              set latest [expr { max($latest, [tree_arrival $pin]) }]
            }
          }
        }
      }
      set frontier $next
    }
    if { $start > -1e9 && $latest > -1e9 } {
      set insertion [format %6.3f [expr { $latest - $start }]]
    } else {
      set insertion "  none (unconstrained)"
    }
    puts $report [format "%-24s levels %2d  sinks %5d  slew %6.3f  insertion %s" \
      [string map {tree_ "" _root ""} [$root getName]] $levels $sinks $worst_slew $insertion]
  }
}

proc pin_slew { pin } {
  return [timing_max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

# Drive-strength rule: a driver whose output slew at slow is over the limit
# takes the next drive strength of its function, wherever it is. Clock nets
# and dont_touch cells are left alone.
proc next_drive { master } {
  if { ![regexp {^(.*_)(\d+)$} [$master getName] -> stem strength] } {
    return ""
  }
  foreach next {2 4 8 16} {
    set candidate [[ord::get_db] findMaster $stem$next]
    if { $next > $strength && $candidate ne "NULL" && "$stem$next" ni $::kit_dont_use } {
      return $candidate
    }
  }
  return ""
}

# Coupling allowance of the BIST read-back at global route: the registers
# that drive the bist_dout ports take GRT_READ_BACK_ALLOWANCE ns of setup
# uncertainty on top of their clock's. The per-layer estimate holds on
# average, but the read-back bus runs its bits side by side across the die,
# and in run R25 its paths read 0.29 to 0.31 ns worse extracted than on global
# routes, with the drivers of GRT_SETUP_SLEW stepped up (probe K1; 0.69 ns
# without), where the rest of the design read better. Global route's setup
# repairs after its hold repair, its step-ups and its final slack therefore
# count it (flow/7_grt.tcl says why not earlier). Pin uncertainty replaces
# the clock's, so the sum is set.
proc set_read_back_allowance { } {
  set text [read [set file [open $::env(SDC_FILE)]]]
  close $file
  if { ![regexp {set_clock_uncertainty -setup (\S+) \[get_clocks clk_core\]} $text -> clock_uncertainty] } {
    utl::error FLW 176 "no setup uncertainty of clk_core in $::env(SDC_FILE)"
  }
  set registers [get_fanin -to [get_ports bist_dout*] -startpoints_only -only_cells]
  set pins [get_pins -of_objects $registers -filter "direction==input && is_clock==1"]
  if { [llength $registers] != 64 || [llength $pins] != 64 } {
    utl::error FLW 177 "[llength $registers] registers and [llength $pins] clock pins drive bist_dout, not 64"
  }
  set uncertainty [expr { $clock_uncertainty + $::env(GRT_READ_BACK_ALLOWANCE) }]
  set_clock_uncertainty -setup $uncertainty $pins
  utl::info FLW 178 [format "BIST read-back registers: setup uncertainty %.3f ns at 64 clock pins" $uncertainty]
}

# Drive-strength rule on setup paths: a driver on a path within window ns of
# the worst setup slack at slow whose output slew is over limit takes the
# next drive strength of its function.
proc step_up_setup_drivers { limit window } {
  set stepped 0
  set drivers {}
  set slack_max [expr { [worst_slack max slow] + $window }]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $slack_max] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" || [pin_slew $pin] <= $limit } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "" || $iterm eq "NULL" } {
        continue
      }
      set inst [$iterm getInst]
      if { [$inst isDoNotTouch] || [[$iterm getNet] getSigType] eq "CLOCK" || [lsearch -exact $drivers $inst] >= 0 } {
        continue
      }
      lappend drivers $inst
    }
  }
  foreach inst $drivers {
    set stronger [next_drive [$inst getMaster]]
    if { $stronger ne "" } {
      $inst swapMaster $stronger
      incr stepped
    }
  }
  return $stepped
}

proc step_up_slow_outputs { limit } {
  set stepped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [$inst isDoNotTouch] } {
      continue
    }
    set stronger [next_drive $master]
    if { $stronger eq "" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK" } {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin ne "" && [pin_slew $pin] > $limit } {
        $inst swapMaster $stronger
        incr stepped
        break
      }
    }
  }
  return $stepped
}
