source $::env(KIT_DIR)/kit.tcl
set views $::env(VIEWS_DIR)
set work $::env(CHECK_DIR)
set design $::env(DESIGN)
set corners {slow typ fast}

read_lef $::kit_lef_tech
read_lef $views/$design.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${design}_$corner.lib
}
read_verilog $work/wrapper.v
link_design ${design}_wrapper

# abstract
set master [[ord::get_db] findMaster $design]
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
puts "lef obstructions on [join $blocked {, }]"
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getName] ne "TopMetal2" && [$layer getName] ni $blocked } {
    puts "FAIL the abstract leaves [$layer getName] open"
  }
}
if { "TopMetal2" in $blocked } {
  puts "FAIL the abstract blocks TopMetal2"
}

set pin_layers [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pin_layers [$mterm getSigType] [[$box getTechLayer] getName]
    }
  }
}
dict for {type layers} $pin_layers {
  set counts {}
  foreach layer [lsort -unique $layers] {
    lappend counts "$layer [llength [lsearch -all $layers $layer]]"
  }
  puts "lef $type pin shapes: [join $counts {, }]"
  if { "TopMetal2" in $layers } {
    puts "FAIL $type pins have shapes on TopMetal2"
  }
}
foreach type {POWER GROUND} {
  if { ![dict exists $pin_layers $type] } {
    puts "FAIL the abstract has no $type pin"
  } elseif { [lsort -unique [dict get $pin_layers $type]] ne "TopMetal1" } {
    puts "FAIL $type pins lie on [lsort -unique [dict get $pin_layers $type]], not TopMetal1 alone"
  }
}

# ports
set file [open $work/ports.txt]
set ports [dict create]
foreach line [split [string trim [read $file]] \n] {
  dict set ports {*}$line
}
close $file

dict for {port direction} $ports {
  set mterm [$master findMTerm $port]
  if { $mterm eq "NULL" } {
    puts "FAIL $port is missing from the LEF"
  } elseif { [string tolower [$mterm getIoType]] ne $direction } {
    puts "FAIL $port is [string tolower [$mterm getIoType]] in the LEF, $direction in the netlist"
  }
}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports [$mterm getName]] } {
    puts "FAIL the LEF pin [$mterm getName] is not in the netlist"
  }
}

foreach corner $corners {
  set cell [[sta::find_liberty ${design}_$corner] find_liberty_cell $design]
  if { $cell eq "NULL" } {
    puts "FAIL ${design}_$corner.lib has no cell $design"
    continue
  }
  dict for {port direction} $ports {
    set model [$cell find_liberty_port $port]
    if { $model eq "NULL" } {
      puts "FAIL $port is missing from ${design}_$corner.lib"
    } elseif { [get_property $model direction] ne $direction } {
      puts "FAIL $port is [get_property $model direction] in ${design}_$corner.lib, $direction in the netlist"
    }
  }
  set bits 0
  set supplies {}
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set model [$iterator next]
    set names [get_name $model]
    if { [$model is_bus] } {
      set names {}
      set members [$model member_iterator]
      while { [$members has_next] } {
        lappend names [get_name [$members next]]
      }
      $members finish
    }
    if { [$model is_pwr_gnd] } {
      lappend supplies [get_name $model]
      continue
    }
    foreach name $names {
      incr bits
      if { ![dict exists $ports $name] } {
        puts "FAIL the Liberty port $name of ${design}_$corner.lib is not in the netlist"
      }
    }
  }
  $iterator finish
  puts "liberty ${design}_$corner.lib: $bits port bits, supply pins [join [lsort $supplies] {, }]"
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} && [$mterm getName] ni $supplies } {
      puts "FAIL the LEF supply pin [$mterm getName] is no supply pin of ${design}_$corner.lib"
    }
  }
}

# port timing of the models
read_sdc $work/wrapper.sdc
set file [open $work/groups.txt]
set groups [split [string trim [read $file]] \n]
close $file

foreach line $groups {
  lassign $line group direction members checks
  set side [expr { $direction eq "input" ? "-from" : "-to" }]
  foreach {check corner} $checks {
    set delay [expr { $check eq "setup" ? "max" : "min" }]
    set paths [find_timing_paths $side [get_ports $members] -path_delay $delay -scenes $corner \
      -group_path_count 1 -endpoint_path_count 1]
    set slack none
    foreach path $paths {
      set value [get_property $path slack]
      if { $slack eq "none" || $value < $slack } {
        set slack $value
      }
    }
    puts "slack {$group} $check $corner $slack"
  }
}
