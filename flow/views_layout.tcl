source flow/common.tcl

set views $build/views
file mkdir $views
read_db $build/9_final.odb

# abstract
# Every layer that holds a shape of the block is blocked whole. TopMetal2
# holds none, so it stays free for the chip's power grid.
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef

# netlists
# The physical netlist carries the supply connections, which are all that
# fill, decap and tap cells have.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if { $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$::env(DESIGN).v
write_verilog -include_pwr_gnd $views/$::env(DESIGN)_physical.v
utl::info FLW 93 "netlists in $views, without [join $physical {, }] in $::env(DESIGN).v"
