# Probe N1: the environment of runs/n1_reroute.tcl, sourced from the top of
# the copy of the checkout it runs in (flow/config.mk's values)
export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow DESIGN=ebla_dds CORNERS="slow fast" THREADS=${THREADS:-1} LANES=1
export BUILD_DIR=build/ebla_dds KIT_DIR=build/ebla_dds/kit NETLIST=build/ebla_dds/1_synth.v SDC_FILE=constraints/ebla_dds.sdc
export MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1
export CLOCK_LAYER_HORIZONTAL=Metal5 CLOCK_LAYER_VERTICAL=TopMetal1
export GRT_LAYER_ADJUSTMENTS="Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15"
export GRT_CRITICAL_NETS=30 GRT_SETUP_MARGIN=0.1 GRT_HOLD_MARGIN=0.15
export GRT_SETUP_SLEW=0.54 GRT_SETUP_WINDOW=0.5 GRT_READ_BACK_ALLOWANCE=0.3 STEP_UP_SLEW=0.63
export ANTENNA_RATIO_MARGIN=40 ANTENNA_ITERATIONS=8
export TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
