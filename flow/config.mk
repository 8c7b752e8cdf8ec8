DESIGN = ebla_dds
CORNERS = slow fast

# floorplan
UTILIZATION = 0.52
ASPECT_RATIO = 1.5
# core of the RTL freeze (runs/freeze.rst); left empty, it follows the netlist
CORE_WIDTH = 3572.64
CORE_HEIGHT = 2385.18
# No core ring, so the margin only has to let edge pins turn into the
# core above the outer rows. Two rows in y, sixteen sites in x.
CORE_MARGIN_X = 7.68
CORE_MARGIN_Y = 7.56
COLUMN_ORDER = 0 1 2 3
COLUMN_GAP = 100
MACRO_HALO = 10
PIN_LAYER_HORIZONTAL = Metal3
PIN_LAYER_VERTICAL = Metal2
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = TopMetal1

# power grid
RAIL_WIDTH = 0.44
STRIPE_LAYER_HORIZONTAL = Metal5
STRIPE_LAYER_VERTICAL = TopMetal1
STRIPE_WIDTH = 2.2
STRIPE_PITCH_HORIZONTAL = 75.6
# every opening beside the SRAM columns, the narrowest 56 um wide, must hold
# a stripe of each net for its rails
STRIPE_PITCH_VERTICAL = 37.8

# the chip's TopMetal2 straps over the block, as the integration notes state
CHIP_STRAP_PITCH = 100
CHIP_STRAP_OFFSET_VDD = 25
CHIP_STRAP_OFFSET_VSS = 75

# placement
PLACE_DENSITY = 0.60
# spare cells for metal-only changes (flow/spares.tcl): clusters on a grid of
# SPARE_PITCH um at the centre of each square's logic, sized at SPARE_SHARE
# percent of that logic, and more clusters until no register is farther than
# SPARE_RADIUS um from one
SPARE_SHARE = 2
SPARE_PITCH = 150
SPARE_RADIUS = 100
SPARE_MIN_LOGIC = 40
SPARE_CLUSTER_MIN = 3
SPARE_CLUSTER_MAX = 12
# the spare check's reach, SPARE_RADIUS with room for legalization
SPARE_CHECK_RADIUS = 110
# no wire longer than this on one driver after the placement repair, so that a
# weak driver never takes a long net (hold delay cells on 0.9 mm of SRAM BIST
# input in run R2). The resizer puts the best repeater spacing at about 2 mm,
# so the limit is kept well above the 0.5 mm that would slow the loop's long
# runs. On global routes the same repair did not end its first pass in 30
# minutes, so later stages repair slew and capacitance only.
MAX_WIRE_LENGTH = 800
# Slew is held to this in the placement repairs, below the slow corner's
# Liberty limit of 2.507 ns. Run R14's worst path passed a sg13g2_buf_1 at
# 1.45 ns on 230 fF, and long nets on X1 drivers read 23% more capacitance
# extracted than estimated. 1,950 drivers in R14 were above it. On global
# routes the same repair had not ended its first pass after 12 minutes
# (run E1), so that stage keeps the Liberty limit.
FLOW_MAX_TRANSITION = 0.75
# designed trees of the resets, BIST select and scan enable
# (flow/signal_trees.tcl): groups of at most the kit's fanout limit of 8, each
# buffer stepped up until the slew at its loads is at most TREE_SLEW ns on
# placement parasitics at slow. 0.4 ns is where an sg13g2_buf_2 drives 123 fF
# and an sg13g2_buf_8 493 fF (slow Liberty, 0.3 ns input slew), and it leaves
# the extracted slew under the 0.75 ns placement limit with the 23% more
# capacitance that extraction gave long nets in run R14.
TREE_FANOUT = 8
TREE_SLEW = 0.4
# drive-strength rule at placement and global route: a driver whose slew at
# slow is over STEP_UP_SLEW ns on the stage's estimate takes its next drive
# strength. 0.63 ns is the 0.75 ns target over the ratio of extracted to
# global-route capacitance, 1.18, on the net of run R18's worst path
# (an sg13g2_buf_1 on 181 fF estimated, 213 fF extracted).
STEP_UP_SLEW = 0.63
# buffer of each SRAM BIST input, placed at its pin
BIST_INPUT_BUFFER = sg13g2_buf_2
# Setup is repaired to 0.5 ns above zero. Run R4 lost 0.500 ns of setup from
# placement to sign-off and 0.421 ns from the clock tree, against margins of
# 0.3 and 0.2 ns set from the two-lane run R2.
SETUP_MARGIN = 0.5

# clock tree
CLOCK_LAYER_HORIZONTAL = Metal5
CLOCK_LAYER_VERTICAL = TopMetal1
CLOCK_TREE_BUFFER = sg13g2_buf_16
CLOCK_TREE_LEVELS = 4
CLOCK_GATE_LEVEL = 0
# The larger pair drives the long leaf wires of spread register groups, and took
# 65 ps off the insertion delay against sg13g2_buf_4 and _8 (run R2).
CTS_BUF_LIST = sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
# the largest distance that leaves no tree-builder root over the kit's fanout limit of 8
CTS_BUF_DISTANCE = 200
CLOCK_SINK_SLEW = 0.12
CLOCK_DELAY_BUFFER = sg13g2_buf_4
CLOCK_DELAY_STEP = 0.15
CLOCK_BALANCE_ROUNDS = 4
# widest spread of one clock gate's registers, about a register tap's region
CLOCK_GATE_SPAN = 400
# setup from run R4's loss after the tree (0.421 ns), hold from run R2
CTS_SETUP_MARGIN = 0.4
CTS_HOLD_MARGIN = 0.1

SCAN_INPUT_BUFFER = sg13g2_buf_2

# Hold is not repaired before the clock tree, so placement keeps no hold margin.
PLACE_HOLD_MARGIN = 0.0

# global route
GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
# Share of nets, worst slack first, that global route takes up to the layers
# of least resistance. On run R13's placement the first route read setup
# -0.214 ns with 30%, -0.335 ns with 10% and -0.931 ns without, and TopMetal1
# took twice the wire either way.
GRT_CRITICAL_NETS = 30
GRT_SETUP_MARGIN = 0.1
# drive-strength rule on setup paths at global route: a driver on a path
# within GRT_SETUP_WINDOW ns of the worst slack at slow whose slew there is
# over GRT_SETUP_SLEW ns takes its next drive strength. In run R25 the worst
# path before the ECO, the BIST read-back from bist_sel[0], ran through an
# sg13g2_buf_1 at 0.572 ns on 90 fF of global route that extracted 126 fF,
# 1.40 times, most of it coupling to a long parallel neighbour, which the
# per-layer estimate cannot see; two sg13g2_buf_2 on the path read 0.549 and
# 0.550 ns. 0.54 ns is the 0.75 ns target over that ratio. On R25's
# databases (probe K1) the rule picks 33 drivers, and with them stepped up the
# worst setup before the ECO reads -0.083 ns in place of -0.472 ns against
# global route's +0.115 ns.
GRT_SETUP_SLEW = 0.54
GRT_SETUP_WINDOW = 0.5
# coupling allowance of the BIST read-back registers at global route
# (flow/timing_report.tcl): with the step-up above, R25's read-back paths
# read 0.29 to 0.31 ns worse extracted than on global routes (probe K1).
GRT_READ_BACK_ALLOWANCE = 0.3
# Hold is repaired at global route to the ECO's margin of 0.15 ns. Run R18
# ended global route at +0.128 ns at fast, read +0.085 ns extracted, and the
# ECO added 61 hold buffers to reach 0.15 ns. Run R19 repaired to 0.25 ns
# instead: global route's hold repair then inserted 5,468 buffers (R18's flow,
# run B1: 1,744), cells took 76% of the area over the bottom SRAM row's pins
# (x 1,200 to 1,800 um, y 640 to 730 um; 69% in B1), and detailed routing
# did not converge: 11,448 violations after its second pass (B1 5,774),
# 60% of them between y 650 and 720 um. The few tens of endpoints that
# extraction moves stay with the ECO.
GRT_HOLD_MARGIN = 0.15
ANTENNA_RATIO_MARGIN = 40
# Runs R5 and R7 needed all five rounds of detailed routing's antenna repair,
# the last ones for one to three nets, and a stage that runs out of rounds stops.
ANTENNA_ITERATIONS = 8

# decap cells, placed before detailed routing where the static drop is
# highest (flow/fill.tcl) and kept out of the netlist views. Each cell's
# capacitance in pF is that of its gate between the rails in the kit's models
# at 1.2 V (flow/decap_capacitance.py: 35.46 and 17.92 fF). The workload run's
# 38.49 mW at 1.2 V and 85 MHz switches about 0.31 nF a cycle; the target is
# about three times that.
DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
DECAP_CAPACITANCE = 0.03546 0.01792
DECAP_TARGET = 1000

# extraction's capacitance scale at each corner, which the estimate follows
RCX_SCALE_SLOW = 1.12
RCX_SCALE_TYP = 1.0
RCX_SCALE_FAST = 0.88

# timing ECO on the routed database, with the flow's own extraction. That read
# setup 84 ps more optimistic than sign-off's in run R1, and an ECO to 0.1 ns
# on R1's database ended at +0.039 ns after rerouting.
ECO_SETUP_MARGIN = 0.2
# Run R5 lost 0.125 ns of hold on the SRAM data inputs from the ECO's own
# extraction to the final one.
ECO_HOLD_MARGIN = 0.15

# clock check, the specification's limits at the slow corner
CLOCK_INSERTION_MAX = 2.7
CLOCK_SKEW_MAX = 0.6
CLOCK_SRAM_PINS = 16
