foreach {name value} {
  CLOCK_INSERTION_MAX 2.7
  CLOCK_SKEW_MAX 0.6
  CLOCK_SRAM_PINS 16
  CLOCK_FANOUT_MAX 8
  CLOCK_LAYER_HORIZONTAL Metal5
  CLOCK_LAYER_VERTICAL TopMetal1
} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $value
  }
}

# The limits hold at the slow corner, which is the only one read.
set ::env(CORNERS) slow
source flow/common.tcl

if { ![info exists ::env(CLOCK_DB)] } {
  set ::env(CLOCK_DB) $build/6_cts.odb
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints

# parasitics
# A detailed-routed database is read with the SPEF of its extraction, given
# in CLOCK_SPEF. Global routes give their own estimate. Before them, clock
# nets above the leaves are estimated on the two clock layers, as the flow
# does.
if { [info exists ::env(CLOCK_SPEF)] } {
  read_spef $::env(CLOCK_SPEF)
  set source "SPEF $::env(CLOCK_SPEF)"
} else {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] ne "NULL" } {
      puts "FAIL [$net getName] is routed, so the database needs the SPEF of its extraction in CLOCK_SPEF"
      exit 1
    }
  }
  if { [grt::have_routes] } {
    estimate_parasitics -global_routing
    set source "global-route estimate"
  } else {
    set_wire_rc -clock -layers [list $::env(CLOCK_LAYER_HORIZONTAL) $::env(CLOCK_LAYER_VERTICAL)]
    estimate_parasitics -placement
    set source "placement estimate"
  }
}

# Latency is the late arrival of the rising edge at a sink's clock pin,
# counted from the clk_core port, with the SDC's late derate. Sinks are the
# clock pins of the registers that clk_core reaches and of the SRAMs. A
# register that no clock reaches fails, since every register here has one.
set failures {}
if { ![get_property [get_clocks clk_core] is_propagated] } {
  lappend failures "clk_core is not propagated"
}
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach mterm [$master getMTerms] {
    set lib_pin [lindex [get_lib_pins -quiet [$master getName]/[$mterm getName]] 0]
    if { $lib_pin ne "" && [get_property $lib_pin is_clock] } {
      set pin [get_pins [$inst getName]/[$mterm getName]]
      set clocks [get_property $pin clocks]
      if { [llength $clocks] > 0 && "clk_core" in [get_name $clocks] } {
        dict set sram_pins [get_full_name $pin] $pin
      } else {
        lappend failures "[get_full_name $pin] has no clk_core arrival"
      }
    }
  }
}
set registers {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    lappend failures "$name has no clock arrival"
  } elseif { "clk_core" in [get_name $clocks] && ![dict exists $sram_pins $name] } {
    dict set registers $name $pin
  }
}
set sinks [dict merge $registers $sram_pins]

set latencies {}
dict for {name pin} $sinks {
  lappend latencies [list [get_property $pin arrival_max_rise] $name]
}
set latencies [lsort -real -index 0 $latencies]
if { [dict size $registers] == 0 } {
  lappend failures "no clk_core register found"
}
if { [dict size $sram_pins] < $::env(CLOCK_SRAM_PINS) } {
  lappend failures "[dict size $sram_pins] SRAM clock pins on clk_core, $::env(CLOCK_SRAM_PINS) expected"
}

if { [llength $latencies] > 0 } {
  set earliest [lindex $latencies 0]
  set latest [lindex $latencies end]
  set total 0.0
  foreach item $latencies {
    set total [expr { $total + [lindex $item 0] }]
  }
  set insertion [lindex $latest 0]
  set skew [expr { $insertion - [lindex $earliest 0] }]
  puts "clk_core of $::env(CLOCK_DB) at the slow corner, $source"
  puts [format "  sinks            %6d (%d registers, %d SRAM pins)" [llength $latencies] \
    [dict size $registers] [dict size $sram_pins]]
  puts [format "  insertion delay  %6.3f ns  limit %.3f  %s" $insertion $::env(CLOCK_INSERTION_MAX) [lindex $latest 1]]
  puts [format "  earliest         %6.3f ns          %s" [lindex $earliest 0] [lindex $earliest 1]]
  puts [format "  mean             %6.3f ns" [expr { $total / [llength $latencies] }]]
  puts [format "  skew             %6.3f ns  limit %.3f" $skew $::env(CLOCK_SKEW_MAX)]
  if { $insertion > $::env(CLOCK_INSERTION_MAX) } {
    lappend failures [format "insertion delay %.3f ns over %.3f ns" $insertion $::env(CLOCK_INSERTION_MAX)]
  }
  if { $skew > $::env(CLOCK_SKEW_MAX) } {
    lappend failures [format "skew %.3f ns over %.3f ns" $skew $::env(CLOCK_SKEW_MAX)]
  }
}

# the kit's fanout limit holds on clock nets too
set widest 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set loads 0
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] && [[$pin getInst] getMaster] ne "NULL" &&
         [[[$pin getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
      incr loads
    }
  }
  set widest [expr { max($widest, $loads) }]
  if { $loads > $::env(CLOCK_FANOUT_MAX) } {
    lappend failures "clock net [$net getName] drives $loads pins, over $::env(CLOCK_FANOUT_MAX)"
  }
}
puts [format "  widest clock net %6d pins  limit %d" $widest $::env(CLOCK_FANOUT_MAX)]

foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if { [llength $failures] > 20 } {
  puts "FAIL and [expr { [llength $failures] - 20 }] more"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "clock check passed"
