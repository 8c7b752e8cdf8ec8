# With several corners loaded, the fast model takes the slow corner's clock to
# output, so each session writes the views of one corner.
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 96 "views are written one corner a session, not for $::env(CORNERS)"
}
set corner $::env(CORNERS)

source flow/common.tcl
source flow/extract.tcl

set views $build/views
file mkdir $views
read_db $build/9_final.odb
set ::clock_tree_built 1

# write_timing_model counts a port's driving cell into every arc, so the
# constraints are read without them. The chip's own drivers are timed at its level.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } { }
read_constraints
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

extract_corner $corner $views/$::env(DESIGN)_$corner.spef
read_spef $views/$::env(DESIGN)_$corner.spef

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib

if { $corner eq "typ" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  write_verilog -remove_cells $::kit_cells_fill $views/$::env(DESIGN).v
  file copy -force $::env(SDC_FILE) $views/$::env(DESIGN).sdc
}
utl::info FLW 95 "$corner views in $views"
