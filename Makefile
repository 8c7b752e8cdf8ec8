include flow/config.mk

THREADS ?= 8
LANES ?= 1
BUILD_DIR ?= build/$(DESIGN)
KIT_DIR ?= $(BUILD_DIR)/kit
NETLIST ?= $(BUILD_DIR)/1_synth.v
SDC_FILE ?= constraints/$(DESIGN).sdc
CHECK_DB ?= $(BUILD_DIR)/5_2_place.odb
CLOCK_DB ?= $(BUILD_DIR)/6_cts.odb

LOGS = $(BUILD_DIR)/logs
STAMPS = $(BUILD_DIR)/stamps
KIT = $(KIT_DIR)/kit.tcl $(KIT_DIR)/rc.tcl
TIME = /usr/bin/time -f '$@: %e s, %M kB'
OPENROAD = $(TIME) openroad -no_init -exit
OPENROAD_PYTHON = $(TIME) openroad -python -exit

export DESIGN CORNERS THREADS LANES BUILD_DIR KIT_DIR NETLIST SDC_FILE
export UTILIZATION ASPECT_RATIO CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y COLUMN_ORDER COLUMN_GAP MACRO_HALO
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export RAIL_WIDTH STRIPE_LAYER_HORIZONTAL STRIPE_LAYER_VERTICAL STRIPE_WIDTH
export STRIPE_PITCH_HORIZONTAL STRIPE_PITCH_VERTICAL PLACE_DENSITY SETUP_MARGIN
export SPARE_SHARE SPARE_PITCH SPARE_RADIUS SPARE_MIN_LOGIC SPARE_CLUSTER_MIN SPARE_CLUSTER_MAX
export TREE_FANOUT TREE_SLEW STEP_UP_SLEW SPARE_CHECK_RADIUS
export MAX_WIRE_LENGTH FLOW_MAX_TRANSITION BIST_INPUT_BUFFER DECAP_CELLS DECAP_CAPACITANCE DECAP_TARGET RCX_SCALE_SLOW RCX_SCALE_TYP RCX_SCALE_FAST
export CLOCK_LAYER_HORIZONTAL CLOCK_LAYER_VERTICAL CLOCK_TREE_BUFFER CLOCK_TREE_LEVELS CLOCK_GATE_LEVEL
export CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CLOCK_SINK_SLEW
export CLOCK_DELAY_BUFFER CLOCK_DELAY_STEP CLOCK_BALANCE_ROUNDS CTS_SETUP_MARGIN CTS_HOLD_MARGIN CLOCK_GATE_SPAN
export CLOCK_INSERTION_MAX CLOCK_SKEW_MAX CLOCK_SRAM_PINS CLOCK_DB
export CHIP_STRAP_PITCH CHIP_STRAP_OFFSET_VDD CHIP_STRAP_OFFSET_VSS
export SCAN_INPUT_BUFFER PLACE_HOLD_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN GRT_LAYER_ADJUSTMENTS GRT_CRITICAL_NETS GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_SETUP_SLEW GRT_SETUP_WINDOW GRT_READ_BACK_ALLOWANCE ANTENNA_RATIO_MARGIN ANTENNA_ITERATIONS
export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: kit synth floorplan scan pdn gpl place flow-ci bench early check-floorplan check-floorplan-selftest check-eco-net \
  ci test-model bench-ci early-ci stitch scan-shift scan-shift-faults four-state four-state-faults \
  cts check-clock check-clock-selftest grt drt eco final gds views signoff power-sources check-power-sources \
  correlation check-views check-views-timing check-views-faults drc-extra worst-paths worst-paths-faults FORCE

VIEWS_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN), .gds .lef .v _physical.v $(VIEW_CORNERS:%=_%.lib) \
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))

kit: $(KIT)
synth: $(NETLIST)
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
gpl: $(BUILD_DIR)/5_1_gpl.odb
place: $(BUILD_DIR)/5_2_place.odb
stitch: $(BUILD_DIR)/5_3_stitch.odb
cts: $(BUILD_DIR)/6_cts.odb
grt: $(BUILD_DIR)/7_grt.odb
drt: $(BUILD_DIR)/8_drt.odb
eco: $(BUILD_DIR)/8_eco.odb
final: $(BUILD_DIR)/9_final.odb
gds: $(BUILD_DIR)/9_final.gds
views: $(VIEWS)

flow-ci: $(BUILD_DIR)/5_1_gpl.odb
	$(MAKE) check-floorplan check-floorplan-selftest CHECK_DB=$(BUILD_DIR)/5_1_gpl.odb
	$(MAKE) check-eco-net

# stamps
# A stage reruns when the content of its inputs or settings changes, not their
# dates. Each stamp holds a hash of its files, its settings and the stamp of the
# stage before, and is rewritten only when that hash changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | sed 's/ .*//'; echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON = flow/common.tcl $(KIT) $(SDC_FILE)

# Synthesis reads kit.tcl only, never the wire RC of rc.tcl, so a refit of the
# wire estimate does not run synthesis again.
$(STAMPS)/kit: flow/kit.py FORCE
	$(call stamp, $(RCX_SCALE_SLOW) $(RCX_SCALE_TYP) $(RCX_SCALE_FAST))
$(STAMPS)/synth: flow/synth.tcl flow/abc.script design.json $(wildcard rtl/*.sv) $(KIT_DIR)/kit.tcl FORCE
	$(call stamp, LANES=$(LANES))
$(STAMPS)/floorplan: flow/2_floorplan.tcl flow/floorplan.py $(FLOW_COMMON) $(NETLIST) FORCE
	$(call stamp, $(CORNERS) $(UTILIZATION) $(ASPECT_RATIO) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
	  $(COLUMN_ORDER) $(COLUMN_GAP) $(MACRO_HALO) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL))
$(STAMPS)/scan: flow/3_scan.tcl $(FLOW_COMMON) $(STAMPS)/floorplan FORCE
	$(call stamp, $(CORNERS))
$(STAMPS)/pdn: flow/4_pdn.tcl $(FLOW_COMMON) $(STAMPS)/scan FORCE
	$(call stamp, $(CORNERS) $(RAIL_WIDTH) $(STRIPE_LAYER_HORIZONTAL) $(STRIPE_LAYER_VERTICAL) \
	  $(STRIPE_WIDTH) $(STRIPE_PITCH_HORIZONTAL) $(STRIPE_PITCH_VERTICAL))
$(STAMPS)/gpl: flow/5_1_gpl.tcl flow/pin_registers.tcl flow/spares.tcl $(FLOW_COMMON) $(STAMPS)/pdn FORCE
	$(call stamp, $(CORNERS) $(THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PLACE_DENSITY) \
	  $(SPARE_SHARE) $(SPARE_PITCH) $(SPARE_RADIUS) $(SPARE_MIN_LOGIC) $(SPARE_CLUSTER_MIN) $(SPARE_CLUSTER_MAX))
$(STAMPS)/place: flow/5_2_place.tcl flow/signal_trees.tcl flow/timing_report.tcl $(FLOW_COMMON) $(STAMPS)/gpl FORCE
	$(call stamp, $(CORNERS) $(THREADS) $(SETUP_MARGIN) $(MAX_WIRE_LENGTH) $(FLOW_MAX_TRANSITION) $(BIST_INPUT_BUFFER) \
	  $(TREE_FANOUT) $(TREE_SLEW) $(STEP_UP_SLEW))
$(STAMPS)/stitch: flow/5_3_stitch.tcl flow/timing_report.tcl $(FLOW_COMMON) $(STAMPS)/place FORCE
	$(call stamp, $(CORNERS) $(THREADS) $(SETUP_MARGIN) $(FLOW_MAX_TRANSITION) $(SCAN_INPUT_BUFFER))
$(STAMPS)/cts: flow/6_cts.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/timing_report.tcl \
  $(FLOW_COMMON) $(STAMPS)/stitch FORCE
	$(call stamp, $(CORNERS) $(THREADS) $(CLOCK_LAYER_HORIZONTAL) $(CLOCK_LAYER_VERTICAL) \
	  $(CLOCK_TREE_BUFFER) $(CLOCK_TREE_LEVELS) $(CLOCK_GATE_LEVEL) $(CTS_BUF_LIST) $(CTS_CLUSTER_SIZE) \
	  $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) $(CLOCK_SINK_SLEW) $(CLOCK_DELAY_BUFFER) \
	  $(CLOCK_DELAY_STEP) $(CLOCK_BALANCE_ROUNDS) $(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN) $(CLOCK_GATE_SPAN))

$(STAMPS)/grt: flow/7_grt.tcl flow/7_2_grt_repair.tcl flow/timing_report.tcl $(FLOW_COMMON) $(STAMPS)/cts FORCE
	$(call stamp, $(CORNERS) $(THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRT_LAYER_ADJUSTMENTS) $(GRT_CRITICAL_NETS) $(STEP_UP_SLEW) \
	  $(GRT_SETUP_MARGIN) $(GRT_HOLD_MARGIN) $(GRT_SETUP_SLEW) $(GRT_SETUP_WINDOW) $(GRT_READ_BACK_ALLOWANCE) $(ANTENNA_RATIO_MARGIN) $(ANTENNA_ITERATIONS))
$(STAMPS)/drt: flow/8_drt.tcl flow/fill.tcl flow/check_routes.tcl $(FLOW_COMMON) $(STAMPS)/grt FORCE
	$(call stamp, $(CORNERS) $(THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ANTENNA_RATIO_MARGIN) \
	  $(ANTENNA_ITERATIONS) $(DECAP_CELLS) $(DECAP_CAPACITANCE) $(DECAP_TARGET))
$(STAMPS)/eco: flow/8_eco_extract.tcl flow/8_eco.tcl flow/spef_without.py flow/extract.tcl flow/timing_report.tcl \
  flow/fill.tcl flow/check_routes.tcl $(FLOW_COMMON) $(STAMPS)/drt FORCE
	$(call stamp, $(CORNERS) $(THREADS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ANTENNA_RATIO_MARGIN) \
	  $(ANTENNA_ITERATIONS) $(DECAP_CELLS) $(DECAP_CAPACITANCE) $(DECAP_TARGET))
$(STAMPS)/final: flow/9_final.tcl flow/extract.tcl flow/timing_report.tcl $(FLOW_COMMON) $(STAMPS)/eco FORCE
	$(call stamp, $(CORNERS) $(DECAP_CELLS))
$(STAMPS)/gds: flow/stream_gds.py $(STAMPS)/final FORCE
	$(call stamp)
$(STAMPS)/views: flow/views.tcl $(FLOW_COMMON) $(STAMPS)/final FORCE
	$(call stamp)
$(STAMPS)/views_sdc: flow/views_sdc.tcl $(FLOW_COMMON) $(STAMPS)/final FORCE
	$(call stamp, $(VIEW_CORNERS))
$(STAMPS)/views_layout: flow/views_layout.tcl flow/common.tcl $(KIT) $(STAMPS)/final FORCE
	$(call stamp)

# stages
$(KIT) &: $(STAMPS)/kit
	python3 flow/kit.py $(KIT_DIR)

$(NETLIST): $(STAMPS)/synth | $(KIT)
	@mkdir -p $(LOGS)
	$(TIME) yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/2_floorplan.tcl 2>&1 | tee $(LOGS)/2_1_outline.log
	$(OPENROAD_PYTHON) flow/floorplan.py 2>&1 | tee $(LOGS)/2_2_floorplan.log

$(BUILD_DIR)/3_scan.odb: $(STAMPS)/scan | $(BUILD_DIR)/2_floorplan.odb
	$(OPENROAD) flow/3_scan.tcl 2>&1 | tee $(LOGS)/3_scan.log

$(BUILD_DIR)/4_pdn.odb: $(STAMPS)/pdn | $(BUILD_DIR)/3_scan.odb
	$(OPENROAD) flow/4_pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log

$(BUILD_DIR)/5_1_gpl.odb: $(STAMPS)/gpl | $(BUILD_DIR)/4_pdn.odb
	$(OPENROAD) flow/5_1_gpl.tcl 2>&1 | tee $(LOGS)/5_1_gpl.log

$(BUILD_DIR)/5_2_place.odb: $(STAMPS)/place | $(BUILD_DIR)/5_1_gpl.odb
	$(OPENROAD) flow/5_2_place.tcl 2>&1 | tee $(LOGS)/5_2_place.log

$(BUILD_DIR)/5_3_stitch.odb: $(STAMPS)/stitch | $(BUILD_DIR)/5_2_place.odb
	$(OPENROAD) flow/5_3_stitch.tcl 2>&1 | tee $(LOGS)/5_3_stitch.log

$(BUILD_DIR)/6_cts.odb: $(STAMPS)/cts | $(BUILD_DIR)/5_3_stitch.odb
	$(OPENROAD) flow/6_cts.tcl 2>&1 | tee $(LOGS)/6_cts.log

$(BUILD_DIR)/7_grt.odb: $(STAMPS)/grt | $(BUILD_DIR)/6_cts.odb
	$(OPENROAD) flow/7_grt.tcl 2>&1 | tee $(LOGS)/7_grt.log
	$(OPENROAD) flow/7_2_grt_repair.tcl 2>&1 | tee $(LOGS)/7_2_grt_repair.log

$(BUILD_DIR)/8_drt.odb: $(STAMPS)/drt | $(BUILD_DIR)/7_grt.odb
	$(OPENROAD) flow/8_drt.tcl 2>&1 | tee $(LOGS)/8_drt.log

$(BUILD_DIR)/8_eco.odb: $(STAMPS)/eco | $(BUILD_DIR)/8_drt.odb
	$(OPENROAD) flow/8_eco_extract.tcl 2>&1 | tee $(LOGS)/8_eco_extract.log
	$(OPENROAD) flow/8_eco.tcl 2>&1 | tee $(LOGS)/8_eco.log

$(BUILD_DIR)/9_final.odb: $(STAMPS)/final | $(BUILD_DIR)/8_eco.odb
	$(OPENROAD) flow/9_final.tcl 2>&1 | tee $(LOGS)/9_final.log

$(BUILD_DIR)/9_final.gds: $(STAMPS)/gds | $(BUILD_DIR)/9_final.odb
	$(TIME) klayout -b -zz -r flow/stream_gds.py -rd design=$(DESIGN) -rd def_file=$(BUILD_DIR)/9_final.def \
	  -rd kit=$(KIT_DIR)/kit.tcl -rd out=$@ 2>&1 | tee $(LOGS)/9_gds.log

# hand-off views
$(VIEWS_DIR)/$(DESIGN).gds: $(STAMPS)/gds | $(BUILD_DIR)/9_final.gds
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/9_final.gds $@

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(STAMPS)/final | $(BUILD_DIR)/9_final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/9_final_$*.spef $@

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v &: $(STAMPS)/views_layout \
  | $(BUILD_DIR)/9_final.odb
	$(OPENROAD) flow/views_layout.tcl 2>&1 | tee $(LOGS)/9_views_layout.log

# Liberty, one corner a session
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(STAMPS)/views | $(BUILD_DIR)/9_final.odb
	CORNERS=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/9_views_$*.log

# constraints, one mode a session
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(STAMPS)/views_sdc | $(BUILD_DIR)/9_final.odb
	SIGNOFF_MODE=$* CORNERS="$(VIEW_CORNERS)" $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/9_views_$*.log

# The views are read back as a macro and their port timing is set against
# sign-off's own. make signoff reads its whole run; alone, check-views-timing
# gives the check a timing run of its own first.
VIEWS_SIGNOFF ?= build/signoff-views

check-views-timing:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only timing --out $(VIEWS_SIGNOFF)

check-views: $(VIEWS)
	python3 flow/check_views.py $(VIEWS_DIR) $(VIEWS_SIGNOFF) $(BUILD_DIR)/check_views

check-views-faults: $(VIEWS)
	$(TIME) python3 tests/cases/views_faults.py $(VIEWS_DIR) $(VIEWS_SIGNOFF) $(BUILD_DIR)/views_faults

# worst paths of the final database against the figures of a sign-off run,
# one mode and corner a session. WORST_SPEF=FILE with one run in
# WORST_PATH_RUNS times that corner on another extraction.
SIGNOFF_RUN ?= build/signoff/$(DESIGN)
WORST_PATH_RUNS = func/slow func/fast shift/fast

worst-paths:
	@mkdir -p $(LOGS)
	status=0; \
	for run in $(WORST_PATH_RUNS); do \
	  SIGNOFF_MODE=$${run%/*} CORNERS=$${run#*/} SIGNOFF_REPORT=$(SIGNOFF_RUN)/report.json \
	    $(OPENROAD) flow/worst_paths.tcl 2>&1 | tee $(LOGS)/worst_$${run/\//_}.log || status=1; \
	done; \
	exit $$status

worst-paths-faults:
	$(TIME) python3 tests/cases/worst_paths_faults.py $(BUILD_DIR) $(SIGNOFF_RUN) $(BUILD_DIR)/worst_paths_faults

# pin map of the integration notes
.PHONY: pin-map
pin-map: $(BUILD_DIR)/9_final.odb
	$(OPENROAD_PYTHON) flow/pin_map.py $< doc/pin_map.rst

# checks
check-floorplan:
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(BUILD_DIR)/2_floorplan.odb $(CHECK_DB)

# the ECO's net lookup, on names with and without escaped brackets
check-eco-net: | $(BUILD_DIR)/4_pdn.odb
	ECO_NET_DB=$(BUILD_DIR)/4_pdn.odb $(OPENROAD) tests/cases/eco_net_faults.tcl

# the open-net check of detailed routing and the ECO, cut three ways on a
# routed database, so it stays out of CI
OPEN_NET_DB ?= $(BUILD_DIR)/8_drt.odb

.PHONY: check-open-net-faults
check-open-net-faults:
	OPEN_NET_DB=$(OPEN_NET_DB) $(OPENROAD) tests/cases/open_net_faults.tcl

check-floorplan-selftest:
	$(OPENROAD_PYTHON) tests/cases/floorplan_faults.py $(BUILD_DIR)/2_floorplan.odb $(CHECK_DB) \
	  $(BUILD_DIR)/selftest

bench:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench --out build/signoff-bench

early: $(BUILD_DIR)/5_2_place.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD_DIR)/5_2_place.odb --out build/signoff-early

# CLOCK_SPEF=FILE on the command line times the tree with extracted parasitics

check-clock:
	$(OPENROAD) flow/check_clock.tcl

check-clock-selftest:
	$(OPENROAD_PYTHON) tests/cases/clock_faults.py $(BUILD_DIR)/6_cts.odb $(BUILD_DIR)/5_3_stitch.odb \
	  $(BUILD_DIR)/selftest-clock

# scan shift through every chain, of the stitched database until the final netlist exists
SCAN_DESIGN ?= $(BUILD_DIR)/5_3_stitch.odb
SCAN_CHAINS ?= $(BUILD_DIR)/reports/scan_chains.txt

scan-shift: $(SCAN_DESIGN)
	$(TIME) python3 tests/scan_shift/scan_shift.py $(SCAN_DESIGN) $(SCAN_CHAINS) $(BUILD_DIR)/scan_shift --jobs $(THREADS)

scan-shift-faults: $(SCAN_DESIGN)
	$(TIME) python3 tests/cases/scan_faults.py $(SCAN_DESIGN) $(SCAN_CHAINS) $(BUILD_DIR)/scan_faults

four-state:
	$(TIME) python3 tests/four_state/four_state.py $(BUILD_DIR)/four_state

four-state-faults:
	$(TIME) python3 tests/cases/four_state_faults.py $(BUILD_DIR)/four_state_faults

# sign-off
# The feed points for the drop analysis are committed with the configuration,
# so they are generated again from the routed grid and must not differ.
POWER_SOURCES = signoff/$(DESIGN).power.toml

power-sources: $(BUILD_DIR)/9_final.odb
	$(OPENROAD_PYTHON) flow/power_sources.py $< $(POWER_SOURCES)

check-power-sources: $(BUILD_DIR)/9_final.odb
	$(OPENROAD_PYTHON) flow/power_sources.py $< $(BUILD_DIR)/power_sources.toml
	diff -u $(POWER_SOURCES) $(BUILD_DIR)/power_sources.toml

# both parts run and print their figures, and the target fails after them if either failed
correlation: $(BUILD_DIR)/9_final.odb
	status=0; \
	python3 flow/correlation.py $(BUILD_DIR)/9_final.def $(BUILD_DIR)/9_final_typ.spef $(KIT_DIR)/rc.tcl \
	  $$(sed -n 's/^set ::kit_lef_tech //p' $(KIT_DIR)/kit.tcl) $(BUILD_DIR)/reports/correlation.rpt || status=1; \
	python3 flow/stage_slack.py $(LOGS) $(SIGNOFF_RUN)/report.json $(BUILD_DIR)/reports/stage_slack.rpt || status=1; \
	exit $$status

# current density of the supply grid, from the currents of sign-off's static IR run
.PHONY: check-current check-current-faults
CURRENT_IR ?= build/signoff/$(DESIGN)/ir

check-current:
	$(OPENROAD_PYTHON) flow/check_current.py $(CURRENT_IR) $$(sed -n 's/^set ::kit_lef_tech //p' $(KIT_DIR)/kit.tcl) \
	  $(BUILD_DIR)/9_final.odb $(BUILD_DIR)/reports/current.rpt

check-current-faults:
	$(TIME) python3 tests/cases/current_faults.py $(CURRENT_IR) $$(sed -n 's/^set ::kit_lef_tech //p' $(KIT_DIR)/kit.tcl) \
	  $(BUILD_DIR)/9_final.odb $(BUILD_DIR)/current_faults

# spare cells of flow/spares.tcl on a database: placed, tied, unloaded, off
# the scan chains and within reach of every register; the fault run breaks
# four spares and must see each
.PHONY: check-spares check-spares-faults
check-spares:
	$(OPENROAD) flow/check_spares.tcl 2>&1 | tee $(LOGS)/check_spares.log; \
	  grep -q '^PASS: spare cells' $(LOGS)/check_spares.log

check-spares-faults:
	SPARE_FAULTS=1 $(OPENROAD) flow/check_spares.tcl 2>&1 | tee $(LOGS)/check_spares_faults.log; \
	  grep -q '^PASS: the spare check names all four faults' $(LOGS)/check_spares_faults.log

# every own script runs, whatever the others and signoff give, and make fails if any did
OWN_CHECKS = check-power-sources check-floorplan check-clock scan-shift four-state correlation check-views \
  check-current worst-paths check-spares

# the kit's antenna deck and a stricter copy on the final GDS, outside CI;
# the fault run builds an inverter with and without an antenna and must see it
.PHONY: antenna-deck antenna-deck-faults
antenna-deck: $(BUILD_DIR)/9_final.gds
	$(TIME) python3 flow/antenna_deck.py $< $(DESIGN) $(BUILD_DIR)/antenna_deck

antenna-deck-faults:
	$(TIME) $${PYTHON_EXE:-python3} tests/cases/antenna_deck_faults.py $(BUILD_DIR)/antenna_deck_faults

# the kit's extra DRC rules on the final layout, over an hour, outside CI
drc-extra: $(BUILD_DIR)/9_final.gds
	signoff run signoff/$(DESIGN)_extra.toml -j $(THREADS) --only drc --out build/signoff-drc-extra

signoff: $(BUILD_DIR)/9_final.gds $(VIEWS)
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check CHECK_DB=$(BUILD_DIR)/9_final.odb CLOCK_DB=$(BUILD_DIR)/9_final.odb \
	    CLOCK_SPEF=$(BUILD_DIR)/9_final_slow.spef SCAN_DESIGN=$(BUILD_DIR)/9_final.odb \
	    VIEWS_SIGNOFF=build/signoff/$(DESIGN) || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

# continuous integration
ci: test-model four-state four-state-faults bench-ci flow-ci early-ci

test-model:
	python3 -m pytest -q model

bench-ci:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci-bench

early-ci: $(BUILD_DIR)/5_1_gpl.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD_DIR)/5_1_gpl.odb --out build/signoff-ci-early

FORCE:
