source flow/common.tcl
source flow/extract.tcl

# Extraction drops the router's patches from the database, so it runs in a
# session of its own and the ECO reads its SPEF.
read_db $build/8_drt.odb
foreach corner $::env(CORNERS) {
  extract_corner $corner $build/8_drt_$corner.spef
}
