# unit regions and register placement, ahead of global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# channel between the SRAM rows and their halos
set channel_south [$core yMin]
set channel_north [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if { [$box yMin] == [$core yMin] } {
    set channel_south [expr { max($channel_south, [$box yMax] + [$halo yMax]) }]
  } else {
    set channel_north [expr { min($channel_north, [$box yMin] - [$halo yMin]) }]
  }
}
set channel_height [expr { $channel_north - $channel_south }]

# units by instance prefix
# Only registers, cell wrappers and SRAMs keep their unit's name after flat
# synthesis. A gate joins a unit when every named neighbour on its nets is of
# that unit, over a few passes, so gates shared between units stay free. The
# bank groups and the BIST bus are units here only so that their gates are not
# taken by the lane or the drain. They get no box.
set unit_prefixes {
  west {u_ingress u_cell_table u_aligner}
  lane {u_lane}
  east {u_drain u_fifo u_out_stream}
  group0 {u_group0}
  group1 {u_group1}
  group2 {u_group2}
  group3 {u_group3}
  bist {u_bist_bus}
}
set unit_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {unit prefixes} $unit_prefixes {
    foreach prefix $prefixes {
      if { [string match "${prefix}.*" $name] } {
        dict set unit_of $name $unit
      }
    }
  }
}

# neighbours on nets of up to 16 pins, so that clock, reset and scan enable
# nets join nothing, and the loads of each gate's output
array set neighbours {}
array set loads {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set list {}
  set sinks {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16 } {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if { $other_name eq $name } {
        continue
      }
      lappend list $other_name
      if { [$iterm isOutputSignal] } {
        lappend sinks $other_name
      }
    }
  }
  set neighbours($name) [lsort -unique $list]
  set loads($name) [lsort -unique $sinks]
}

# A gate whose loads are all of one unit joins it, since paths between units
# start at registers and the gate belongs at its loads' end of the run.
# Otherwise a gate joins when all its named neighbours agree.
proc agreed_unit { names } {
  global unit_of
  set units {}
  foreach other $names {
    if { [dict exists $unit_of $other] } {
      dict set units [dict get $unit_of $other] 1
    }
  }
  if { [dict size $units] == 1 } {
    return [lindex [dict keys $units] 0]
  }
  return ""
}

set pending {}
foreach name [array names neighbours] {
  if { ![dict exists $unit_of $name] } {
    lappend pending $name
  }
}
set joined 1
while { $joined > 0 } {
  set new {}
  set left {}
  foreach name $pending {
    set unit [agreed_unit $loads($name)]
    if { $unit eq "" } {
      set unit [agreed_unit $neighbours($name)]
    }
    if { $unit ne "" } {
      dict set new $name $unit
    } else {
      lappend left $name
    }
  }
  set joined [dict size $new]
  set unit_of [dict merge $unit_of $new]
  set pending $left
}
utl::info FLW 44 "[llength $pending] gates belong to no unit"

set unit_area {}
foreach {name unit} $unit_of {
  set master [[$block findInst $name] getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [dict exists $unit_area $unit] } {
    dict set unit_area $unit [expr { [dict get $unit_area $unit] + $area }]
  } else {
    dict set unit_area $unit $area
  }
}

# region boxes
# Ingress, cell table and aligner sit at the west end of the channel, next to
# the beam inputs, and the drain and FIFO at the east end, next to the output.
# The lane sits at the middle, between groups 1 and 2, so that its runs to the
# outer columns are equal. Each box holds its unit at the region density.
proc region_box { unit } {
  global core channel_south channel_north channel_height unit_area dbu
  set area [expr { [dict get $unit_area $unit] / $::env(REGION_DENSITY) * $dbu * $dbu }]
  switch $unit {
    west {
      set height [expr { min($channel_height, round(sqrt($area * $::env(WEST_REGION_ASPECT)))) }]
      set width [expr { round($area / $height) }]
      set y [expr { ($channel_south + $channel_north) / 2 }]
      return [list [$core xMin] [expr { $y - $height / 2 }] [expr { [$core xMin] + $width }] [expr { $y + $height / 2 }]]
    }
    east {
      set width [expr { round($area / $channel_height) }]
      return [list [expr { [$core xMax] - $width }] $channel_south [$core xMax] $channel_north]
    }
    lane {
      set height [expr { round(sqrt($area / $::env(LANE_REGION_ASPECT))) }]
      set width [expr { round($area / $height) }]
      set x [expr { ([$core xMin] + [$core xMax]) / 2 }]
      set y [expr { ($channel_south + $channel_north) / 2 }]
      return [list [expr { $x - $width / 2 }] [expr { $y - $height / 2 }] \
        [expr { $x + $width / 2 }] [expr { $y + $height / 2 }]]
    }
  }
}

# Global placement in this OpenROAD counts every dummy of the SRAM rows and
# their halos into each region's fixed area and diverges, so the units are not
# given regions. Global placement gives each unit its relative placement,
# which is then scaled into the unit's box, and legalizing spreads it.
proc place_units {} {
  global block dbu unit_of
  foreach unit {west lane east} {
    set box [region_box $unit]
    set xs {}
    set ys {}
    set members {}
    foreach {name member} $unit_of {
      if { $member ne $unit } {
        continue
      }
      # timing-driven placement can remove buffers that were counted
      set inst [$block findInst $name]
      if { $inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED" } {
        continue
      }
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend members $inst
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set count [llength $xs]
    set x_low [lindex $xs [expr { $count / 50 }]]
    set x_high [lindex $xs [expr { $count - 1 - $count / 50 }]]
    set y_low [lindex $ys [expr { $count / 50 }]]
    set y_high [lindex $ys [expr { $count - 1 - $count / 50 }]]
    lassign $box box_x0 box_y0 box_x1 box_y1
    foreach inst $members {
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set u [expr { min(1.0, max(0.0, double($x - $x_low) / max(1, $x_high - $x_low))) }]
      set v [expr { min(1.0, max(0.0, double($y - $y_low) / max(1, $y_high - $y_low))) }]
      set new_x [expr { round($box_x0 + $u * ($box_x1 - $box_x0 - $width)) }]
      set new_y [expr { round($box_y0 + $v * ($box_y1 - $box_y0 - $height)) }]
      $inst setLocation $new_x $new_y
      $inst setPlacementStatus FIRM
    }
    utl::info FLW 41 [format "unit %s: %d cells scaled into %.1f %.1f %.1f %.1f um" $unit [llength $members] \
      {*}[lmap value $box { expr { double($value) / $dbu } }]]
  }

  # gates of no unit move to the mean of their neighbours, twice over
  global pending neighbours
  for { set sweep 0 } { $sweep < 2 } { incr sweep } {
    foreach name $pending {
      set inst [$block findInst $name]
      if { $inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED" } {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach other $neighbours($name) {
        set other_inst [$block findInst $other]
        if { $other_inst eq "NULL" } {
          continue
        }
        set box [$other_inst getBBox]
        incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        incr count
      }
      if { $count > 0 } {
        $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
      }
    }
  }
}

# bank-group registers beside their SRAM pins
# Each read-data register starts at the A_DOUT pin that it loads from, and each
# write-back register bit at the A_DIN pin that it feeds, in the rows next to
# the SRAM's pin edge. They stay fixed during global placement, so that the
# loop's long runs are placed between these registers and the lane.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set preplaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^u_group(\d)\.(power_read|cross_read|held_data)\\?\[(\d+)\\?\]} $name -> group register bit] } {
    continue
  }
  switch $register {
    power_read { set kind power; set pin "A_DOUT\[$bit\]"; set row 0 }
    cross_read { set kind cross; set pin "A_DOUT\[$bit\]"; set row 0 }
    held_data {
      set kind [expr { $bit < 64 ? "power" : "cross" }]
      set pin "A_DIN\[[expr { $bit % 64 }]\]"
      set row 2
    }
  }
  set sram [$block findInst "u_group${group}.u_sram_${kind}.u_macro"]
  if { $sram eq "NULL" } {
    utl::error FLW 42 "no SRAM u_group${group}.u_sram_${kind}.u_macro for $name"
  }
  set pin_box [[$sram findITerm $pin] getBBox]
  set x [expr { [$pin_box xCenter] - [[$inst getMaster] getWidth] / 2 }]
  if { $kind eq "power" } {
    set y [expr { $channel_north - ($row + 1) * $row_height }]
  } else {
    set y [expr { $channel_south + $row * $row_height }]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend preplaced $inst
}
utl::info FLW 43 "[llength $preplaced] bank-group registers placed at their SRAM pins"
