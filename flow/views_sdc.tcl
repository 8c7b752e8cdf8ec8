# The port budgets count from a register near the mean clock arrival, which
# the constraints pick from the timing of every corner loaded. All three
# corners are read, so that one reference register serves each of them.
set mode $::env(SIGNOFF_MODE)

source flow/common.tcl

set views $build/views
file mkdir $views
read_db $build/9_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/9_final_$corner.spef
}

set ::clock_tree_built 1
read_constraints

write_sdc -no_timestamp $views/$::env(DESIGN)_$mode.sdc
utl::info FLW 94 "$mode constraints in $views/$::env(DESIGN)_$mode.sdc"
