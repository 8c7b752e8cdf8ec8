source flow/common.tcl

read_lef $::kit_lef_tech
read_lef $::kit_lef_cells
foreach lef $::kit_lef_macros {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints
check_constraints

# outline from the starting utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::kit_site] ne "NULL" } {
    set site [$lib findSite $::kit_site]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set core_area [expr { $cell_area / $::env(UTILIZATION) }]
set rows [expr { round(sqrt($core_area / $::env(ASPECT_RATIO)) / $row_height) }]
set core_height [expr { $rows * $row_height }]
set sites [expr { round($core_area / $core_height / $site_width) }]
set core_width [expr { $sites * $site_width }]

# The outline is fixed at RTL freeze. A later RTL change keeps it.
if { $::env(CORE_WIDTH) ne "" } {
  set rows [expr { round($::env(CORE_HEIGHT) / $row_height) }]
  set sites [expr { round($::env(CORE_WIDTH) / $site_width) }]
  if { abs($rows * $row_height - $::env(CORE_HEIGHT)) > 1e-6 || abs($sites * $site_width - $::env(CORE_WIDTH)) > 1e-6 } {
    utl::error FLW 11 "core $::env(CORE_WIDTH) x $::env(CORE_HEIGHT) um is off the grid of rows and sites"
  }
  utl::info FLW 12 [format "frozen core %.2f x %.2f um, %.1f%% utilization, against %.2f x %.2f um from this netlist" \
    $::env(CORE_WIDTH) $::env(CORE_HEIGHT) [expr { 100 * $cell_area / $::env(CORE_WIDTH) / $::env(CORE_HEIGHT) }] \
    $core_width $core_height]
  set core_height [expr { $rows * $row_height }]
  set core_width [expr { $sites * $site_width }]
}
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
utl::info FLW 10 [format "cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

# tracks on the kit's grid
foreach track $::kit_tracks {
  lassign $track layer pitch_x pitch_y offset_x offset_y
  make_tracks $layer -x_pitch $pitch_x -y_pitch $pitch_y -x_offset $offset_x -y_offset $offset_y
}

# The kit's technology gives TopMetal1 a pitch of 2.28 um, below its width
# plus spacing, so its tracks are set from those two.
set top [[ord::get_db_tech] findLayer TopMetal1]
set pitch [expr { double([$top getWidth] + [$top getSpacing]) / $dbu }]
set offset [expr { double([$top getOffset]) / $dbu }]
make_tracks TopMetal1 -x_pitch $pitch -y_pitch $pitch -x_offset $offset -y_offset $offset

write_db $build/2_1_outline.odb
