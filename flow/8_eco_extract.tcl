source flow/common.tcl
source flow/extract.tcl

# Extraction drops the router's patches from the database, so it runs in a
# session of its own and the ECO reads its SPEF.
if { ![info exists ::env(ECO_INPUT)] } {
  set ::env(ECO_INPUT) 8_drt
}
read_db $build/$::env(ECO_INPUT).odb
foreach corner $::env(CORNERS) {
  extract_corner $corner $build/$::env(ECO_INPUT)_$corner.spef
}
