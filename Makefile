# Batfish-TXBF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := help

BLOCK     ?= txbf_partition
RTL_DIRS  ?= rtl/common $(if $(filter txbf_top,$(BLOCK)),rtl/top,rtl/partition)
BUILD     ?= build/$(BLOCK)
STAMPS     = $(BUILD)/stamps
RESULTS    = $(BUILD)/results
STAGE      = flow/common/stage.sh

# Run one step of OpenROAD-flow-scripts in this block's build folder
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(BLOCK)/config.mk WORK_HOME=$(BUILD) \
  RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD)/logs REPORTS_DIR=$(BUILD)/reports \
  OBJECTS_DIR=$(BUILD)/objects RTL_DIRS="$(RTL_DIRS)" $(FLOW_ARGS)

# Inputs of each stage
RTL_FILES       = $(sort $(foreach dir,$(RTL_DIRS),$(wildcard $(dir)/*.sv)))
SDC_FILES       = $(sort $(wildcard flow/$(BLOCK)/*.sdc flow/common/*.sdc))
BLOCK_SETTINGS  = flow/$(BLOCK)/config.mk
PARTITION_VIEWS ?= build/txbf_partition/views
PARTITION_GDS   ?= build/txbf_partition/results/6_final.gds
SYNTH_INPUTS    = $(BLOCK_SETTINGS) flow/$(BLOCK)/synth.mk $(RTL_FILES) $(SDC_FILES) \
  $(if $(filter txbf_top,$(BLOCK)),$(wildcard $(PARTITION_VIEWS)/*.lef $(PARTITION_VIEWS)/*.lib))
FLOORPLAN_INPUTS = $(STAMPS)/synth.stamp flow/$(BLOCK)/floorplan.mk \
  $(wildcard $(addprefix flow/$(BLOCK)/,floorplan.tcl die.tcl pins.tcl notch.tcl macros.tcl clock_entry.tcl \
  regions.tcl rows.tcl pdn.tcl straps.tcl strip_feeds.tcl taps.tcl joins.tcl links.tcl scan_replace.tcl layers.tcl)) \
  flow/common/tracks.tcl flow/common/layers.tcl flow/common/scan.tcl
PLACE_INPUTS    = $(STAMPS)/floorplan.stamp flow/$(BLOCK)/place.mk flow/common/spares.tcl flow/common/global_place.sh \
  $(wildcard $(addprefix flow/$(BLOCK)/,bank_registers.tcl port_drivers.tcl sram_registers.tcl scan_stitch.tcl fanout.tcl clamps.tcl clamp_nets.tcl wires.tcl repair.tcl fanout_split.tcl fences.tcl)) flow/common/scan.tcl
CTS_INPUTS      = $(STAMPS)/place.stamp flow/$(BLOCK)/cts.mk \
  $(wildcard flow/$(BLOCK)/cts_setup.tcl flow/$(BLOCK)/cts.tcl flow/$(BLOCK)/report.tcl) \
  $(if $(filter txbf_top,$(BLOCK)),flow/txbf_top/clamp_nets.tcl flow/txbf_top/repair.tcl flow/txbf_top/fanout_split.tcl flow/txbf_top/fences.tcl flow/txbf_top/stage_clocks.tcl)
GRT_INPUTS      = $(STAMPS)/cts.stamp flow/$(BLOCK)/route.mk $(wildcard flow/$(BLOCK)/route.tcl flow/$(BLOCK)/grt.tcl flow/$(BLOCK)/pin_gcells.tcl flow/$(BLOCK)/sram_routing.tcl flow/$(BLOCK)/fences.tcl)
ROUTE_INPUTS    = $(STAMPS)/grt.stamp flow/$(BLOCK)/route.mk $(wildcard flow/$(BLOCK)/antennas.tcl flow/$(BLOCK)/sram_routing.tcl)
FINAL_INPUTS    = $(STAMPS)/route.stamp flow/$(BLOCK)/route.mk \
  $(if $(filter txbf_top,$(BLOCK)),$(PARTITION_GDS))
ECO_SCRIPT     ?= flow/common/eco.tcl
ECO_INPUTS      = $(STAMPS)/final.stamp $(ECO_SCRIPT) flow/common/wire_check.tcl flow/common/extract_check.tcl flow/common/spef_opens.py \
  $(wildcard flow/$(BLOCK)/eco.mk flow/$(BLOCK)/eco_constraints.tcl flow/$(BLOCK)/sram_routing.tcl flow/$(BLOCK)/fences.tcl)
VIEWS_INPUTS    = $(STAMPS)/$(ECO_LAST).stamp $(STAMPS)/view_parasitics.stamp flow/$(BLOCK)/views.tcl $(SDC_FILES)

-include flow/$(BLOCK)/eco.mk

.PHONY: help synth floorplan place cts grt route final eco views ci-flow check-constraints check-floorplan picture clean-block

help:
	@echo "make synth | floorplan | place | cts   run the flow of BLOCK ($(BLOCK)) up to that stage"
	@echo "make grt | route | final             global route, detailed route, fill and GDS"
	@echo "make eco                         repair on the routed wires, reroute, final report and GDS"
	@echo "make layout                      the final layout: eco, and the second and third ECO passes where the block has them"
	@echo "make views                       abstract and Liberty for the top, from the final database"
	@echo "make handoff                     GDS, LEF, Liberty, netlists, SPEF, SDC and UPF of BLOCK in BUILD/handoff"
	@echo "make handoff-all                 the hand-off views of both levels"
	@echo "make ci-flow                     partition through global placement, with its checks"
	@echo "make check-floorplan             hold the placed partition to the floorplan and scan targets"
	@echo "make signoff                     both levels to GDS, sign-off and own checks (hours)"
	@echo "make ci                          the landing checks that CI runs"

# Synthesis
synth:
	$(STAGE) $(STAMPS)/synth.stamp $(SYNTH_INPUTS) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -A3 "Chip area" $(BUILD)/reports/synth_stat.txt | head -4 || true

# Floorplan, macros, pins, scan cells and power grid
floorplan: synth
	$(STAGE) $(STAMPS)/floorplan.stamp $(FLOORPLAN_INPUTS) -- \
	  $(ORFS) do-floorplan

# Global placement, scan stitching, repair and legalisation, then timing
# repair, whose result becomes the placed database
place: floorplan
	$(STAGE) $(STAMPS)/place.stamp $(PLACE_INPUTS) -- $(MAKE) --no-print-directory place-steps

.PHONY: place-steps
place-steps:
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop
	bash flow/common/global_place.sh $(RESULTS) $(BUILD)/logs $(ORFS)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

# Clock tree, then repair against it
cts: place
	$(STAGE) $(STAMPS)/cts.stamp $(CTS_INPUTS) -- $(ORFS) do-cts

# Global route with repair, then detailed route
grt: cts
	$(STAGE) $(STAMPS)/grt.stamp $(GRT_INPUTS) -- \
	  $(if $(wildcard flow/$(BLOCK)/grt.tcl),$(ORFS) run RUN_SCRIPT=flow/$(BLOCK)/grt.tcl RUN_LOG_NAME_STEM=5_1_grt,$(ORFS) do-5_1_grt)

route: grt
	$(STAGE) $(STAMPS)/route.stamp $(ROUTE_INPUTS) -- $(ORFS) do-5_2_route

# Fill, extraction and the final report, then the GDS
final: route
	$(STAGE) $(STAMPS)/final.stamp $(FINAL_INPUTS) -- \
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Repair what the routed wires show, reroute the changed nets, fill, and
# write the final database, report and GDS again
eco: final $(ECO_PARASITICS)
	$(STAGE) $(STAMPS)/eco.stamp $(ECO_INPUTS) -- $(MAKE) --no-print-directory eco-steps

# The first pass's result is kept for a second pass (7_eco1*.odb)
.PHONY: eco-steps
eco-steps:
	env ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(if $(ECO_HOLD_MEND),ECO_HOLD_MEND=$(ECO_HOLD_MEND)) \
	  $(if $(ECO_ROUTE_ITERATIONS),ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)) \
	  ECO_CONSTRAINTS=$(ECO_CONSTRAINTS) $(if $(ECO_SPEF_DIR),ECO_SPEF_DIR=$(ECO_SPEF_DIR)) \
	  $(if $(ECO_SETUP_REPAIR),ECO_SETUP_REPAIR=$(ECO_SETUP_REPAIR)) \
	  $(if $(ECO_WIRE_BUFFER_CAP),ECO_WIRE_BUFFER_CAP=$(ECO_WIRE_BUFFER_CAP)) \
	  $(if $(ECO_WIRE_BUFFER_MARGIN),ECO_WIRE_BUFFER_MARGIN=$(ECO_WIRE_BUFFER_MARGIN)) \
	  $(if $(ECO_PORT_HOLD_MARGIN),ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN)) \
	  $(if $(ECO_ANTENNA_BUFFER_ROUNDS),ECO_ANTENNA_BUFFER_ROUNDS=$(ECO_ANTENNA_BUFFER_ROUNDS)) \
	  $(ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=7_eco \
	  do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/7_eco1_fill.odb
	cp $(RESULTS)/6_final.odb $(RESULTS)/7_eco1_final.odb

# A second ECO pass on the first one's result, timed by sign-off's
# extraction of it (flow/txbf_top/eco.mk, ECO_SECOND_PASS). It sizes and
# repairs hold only, so that every net it times keeps its extracted wires:
# the first pass times the nets that it changes or routes again by
# estimates, and read T29's worst path 0.35 ns better than sign-off.
ECO2_SPEF_DIR = $(BUILD)/eco2_parasitics
.PHONY: eco2 eco2-parasitics
# The extraction must be of the first pass's final database
eco2-parasitics: eco
	$(STAGE) $(STAMPS)/eco2_parasitics.stamp $(STAMPS)/eco.stamp signoff/$(BLOCK).toml -- \
	  $(MAKE) --no-print-directory eco2-parasitics-steps
.PHONY: eco2-parasitics-steps
eco2-parasitics-steps:
	@cmp -s $(RESULTS)/6_final.odb $(RESULTS)/7_eco1_final.odb || \
	  { echo "eco2: 6_final.odb is not the first pass's result; run make eco again"; exit 1; }
	signoff run signoff/$(BLOCK).toml -D build=$(BUILD) --only parasitics \
	  --out $(ECO2_SPEF_DIR) -j 8
eco2: eco2-parasitics
	$(STAGE) $(STAMPS)/eco2.stamp $(STAMPS)/eco2_parasitics.stamp $(ECO_INPUTS) -- \
	  env ECO_INPUT=7_eco1_fill.odb ECO_KEEP_DIODES=1 \
	  $(if $(ECO2_PORT_MARGIN),ECO_PORT_MARGIN=$(ECO2_PORT_MARGIN)) \
	  ECO_PORT_REPAIR=sizing ECO_SETUP_REPAIR=sizing \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(if $(ECO_PORT_HOLD_MARGIN),ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN)) \
	  $(if $(ECO_ANTENNA_BUFFER_ROUNDS),ECO_ANTENNA_BUFFER_ROUNDS=$(ECO_ANTENNA_BUFFER_ROUNDS)) \
	  ECO_CONSTRAINTS=$(ECO_CONSTRAINTS) ECO_SPEF_DIR=$(ECO2_SPEF_DIR) \
	  $(ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=7_eco2 \
	  do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# A third pass on the second one's result, timed by sign-off's extraction
# of it (flow/txbf_top/eco.mk, ECO_THIRD_PASS). It may buffer and clone,
# with a small margin, for the few endpoints that sizing left short.
ECO3_SPEF_DIR = $(BUILD)/eco3_parasitics
.PHONY: eco3 eco3-parasitics eco3-parasitics-steps
eco3-parasitics: eco2
	$(STAGE) $(STAMPS)/eco3_parasitics.stamp $(STAMPS)/eco2.stamp signoff/$(BLOCK).toml -- \
	  $(MAKE) --no-print-directory eco3-parasitics-steps
# The second pass's result is kept as 7_eco2*.odb, since eco3 writes over it
eco3-parasitics-steps:
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/7_eco2_fill.odb
	cp $(RESULTS)/6_final.odb $(RESULTS)/7_eco2_final.odb
	signoff run signoff/$(BLOCK).toml -D build=$(BUILD) --only parasitics \
	  --out $(ECO3_SPEF_DIR) -j 8
eco3: eco3-parasitics
	$(STAGE) $(STAMPS)/eco3.stamp $(STAMPS)/eco3_parasitics.stamp $(ECO_INPUTS) -- \
	  env ECO_INPUT=7_eco2_fill.odb ECO_KEEP_DIODES=1 \
	  $(if $(ECO3_STAGE_SKEW),ECO_STAGE_SKEW=$(ECO3_STAGE_SKEW)) \
	  $(if $(ECO2_PORT_MARGIN),ECO_PORT_MARGIN=$(ECO2_PORT_MARGIN)) \
	  ECO_PORT_REPAIR=sizing ECO_SETUP_REPAIR=full \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO3_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(if $(ECO_PORT_HOLD_MARGIN),ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN)) \
	  $(if $(ECO_ANTENNA_BUFFER_ROUNDS),ECO_ANTENNA_BUFFER_ROUNDS=$(ECO_ANTENNA_BUFFER_ROUNDS)) \
	  ECO_CONSTRAINTS=$(ECO_CONSTRAINTS) ECO_SPEF_DIR=$(ECO3_SPEF_DIR) \
	  $(ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=7_eco3 \
	  do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# A fourth pass on the third one's result, timed by sign-off's extraction
# of it (flow/txbf_top/eco.mk, ECO_FOURTH_PASS). The third pass times the
# buffers that it inserts by placement estimates; this pass sees them on
# the extracted wires and repairs what they left short.
ECO4_SPEF_DIR = $(BUILD)/eco4_parasitics
.PHONY: eco4 eco4-parasitics eco4-parasitics-steps
eco4-parasitics: eco3
	$(STAGE) $(STAMPS)/eco4_parasitics.stamp $(STAMPS)/eco3.stamp signoff/$(BLOCK).toml -- \
	  $(MAKE) --no-print-directory eco4-parasitics-steps
# The third pass's result is kept as 7_eco3*.odb, since eco4 writes over it
eco4-parasitics-steps:
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/7_eco3_fill.odb
	cp $(RESULTS)/6_final.odb $(RESULTS)/7_eco3_final.odb
	signoff run signoff/$(BLOCK).toml -D build=$(BUILD) --only parasitics \
	  --out $(ECO4_SPEF_DIR) -j 8
eco4: eco4-parasitics
	$(STAGE) $(STAMPS)/eco4.stamp $(STAMPS)/eco4_parasitics.stamp $(ECO_INPUTS) -- \
	  env ECO_INPUT=7_eco3_fill.odb ECO_KEEP_DIODES=1 \
	  $(if $(ECO2_PORT_MARGIN),ECO_PORT_MARGIN=$(ECO2_PORT_MARGIN)) \
	  ECO_PORT_REPAIR=sizing ECO_SETUP_REPAIR=full \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO4_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(if $(ECO_PORT_HOLD_MARGIN),ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN)) \
	  $(if $(ECO_ANTENNA_BUFFER_ROUNDS),ECO_ANTENNA_BUFFER_ROUNDS=$(ECO_ANTENNA_BUFFER_ROUNDS)) \
	  $(if $(ECO4_CONTROL_SIZING),ECO_CONTROL_SIZING=$(ECO4_CONTROL_SIZING)) \
	  $(if $(ECO4_KEEP_PIN_WIRES),ECO_KEEP_PIN_WIRES=$(ECO4_KEEP_PIN_WIRES)) \
	  $(if $(ECO_WIRE_BUFFER_CAP),ECO_WIRE_BUFFER_CAP=$(ECO_WIRE_BUFFER_CAP)) \
	  $(if $(ECO4_WIRE_BUFFER_MARGIN),ECO_WIRE_BUFFER_MARGIN=$(ECO4_WIRE_BUFFER_MARGIN)) \
	  $(if $(ECO4_WIRE_BUFFER_CELLS),ECO_WIRE_BUFFER_CELLS="$(ECO4_WIRE_BUFFER_CELLS)") \
	  ECO_CONSTRAINTS=$(ECO_CONSTRAINTS) ECO_SPEF_DIR=$(ECO4_SPEF_DIR) \
	  $(ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=7_eco4 \
	  do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# The last ECO pass of the block, which the views, the hand-off and
# sign-off take
ECO_LAST = $(if $(ECO_FOURTH_PASS),eco4,$(if $(ECO_THIRD_PASS),eco3,$(if $(ECO_SECOND_PASS),eco2,eco)))
.PHONY: layout
layout: $(ECO_LAST)

# Sign-off's extraction of the routed database, for an ECO that times the
# wires as sign-off does
.PHONY: eco-parasitics
eco-parasitics: final
	$(STAGE) $(STAMPS)/eco_parasitics.stamp $(STAMPS)/final.stamp signoff/$(BLOCK).toml -- \
	  signoff run signoff/$(BLOCK).toml -D build=$(BUILD) --only parasitics \
	  --out $(ECO_SPEF_DIR) -j 8

# Views for the top, one corner a session
VIEW_CORNERS ?= slow typ fast
views: $(ECO_LAST) view-parasitics
	$(STAGE) $(STAMPS)/views.stamp $(VIEWS_INPUTS) -- $(MAKE) --no-print-directory views-steps

# Sign-off's extraction of each corner, which the views read. The flow's own
# extraction has one corner, and sign-off's capacitance is 12% above it at
# the slow corner and 12% below at the fast one.
.PHONY: view-parasitics
view-parasitics: $(ECO_LAST)
	$(STAGE) $(STAMPS)/view_parasitics.stamp $(STAMPS)/$(ECO_LAST).stamp signoff/$(BLOCK).toml -- \
	  signoff run signoff/$(BLOCK).toml -D build=$(BUILD) --only parasitics \
	  --out $(BUILD)/view_parasitics -j 4

.PHONY: views-steps
views-steps:
	@mkdir -p $(BUILD)/views
	@for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DB=$(RESULTS)/6_final.odb \
	    VIEW_SPEF='$(BUILD)/view_parasitics/parasitics/{corner}.spef' VIEW_DIR=$(BUILD)/views \
	    openroad -threads 8 -no_init -no_splash -exit flow/$(BLOCK)/views.tcl \
	    > $(BUILD)/views/$$corner.log 2>&1 || { cat $(BUILD)/views/$$corner.log; exit 1; }; \
	  grep "^views: wrote" $(BUILD)/views/$$corner.log; \
	done

# Hand-off views of a level, every one generated from its final database
# into $(BUILD)/handoff. Each step below names the view's generator.
HANDOFF         = $(BUILD)/handoff
HANDOFF_DB      = $(RESULTS)/6_final.odb
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   = func shift $(if $(filter txbf_top,$(BLOCK)),txoff)
HANDOFF_ENV     = BLOCK=$(BLOCK) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) \
  PARTITION_VIEWS=$(PARTITION_VIEWS)
HANDOFF_TOOL    = openroad -threads 4 -no_init -no_splash -exit
.PHONY: handoff handoff-steps handoff-all
handoff: $(if $(filter txbf_partition,$(BLOCK)),views,view-parasitics)
	$(MAKE) --no-print-directory handoff-steps

handoff-steps:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs

# Copy the GDS of the final stage (make final, rewritten by make eco)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(BLOCK).gds

# Copy sign-off's extraction of each corner, made on the final database by
# make view-parasitics (signoff run --only parasitics): maximum RC at the
# slow corner, minimum at the fast one. The platform's RCX rules hold one
# process corner and gave three equal files.
	@for corner in $(HANDOFF_CORNERS); do \
	  spef=$(BUILD)/view_parasitics/parasitics/$$corner.spef; \
	  test -s $$spef || { echo "handoff: $$spef is missing"; exit 1; }; \
	  cp $$spef $(HANDOFF)/$(BLOCK)_$$corner.spef; \
	  echo "handoff: copied $$spef"; \
	done

# Write the SDC of each sign-off mode with every name resolved, read on the
# final database with every corner's SPEF (flow/handoff/constraints.tcl)
	@for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF)/logs/constraints_$$mode.log; \
	  $(HANDOFF_ENV) HANDOFF_MODE=$$mode $(HANDOFF_TOOL) flow/handoff/constraints.tcl > $$log 2>&1 \
	    || { cat $$log; exit 1; }; \
	  if grep -E "WARNING STA|Error" $$log; then echo "handoff: $$mode has timer warnings"; exit 1; fi; \
	  grep "^constraints: wrote" $$log; \
	done

# Write the netlists without and with supply ports (flow/handoff/netlist.tcl)
	@$(HANDOFF_ENV) $(HANDOFF_TOOL) flow/handoff/netlist.tcl > $(HANDOFF)/logs/netlist.log 2>&1 \
	  || { cat $(HANDOFF)/logs/netlist.log; exit 1; }
	@grep "^netlist: wrote" $(HANDOFF)/logs/netlist.log

# Copy the partition's LEF and Liberty from make views (flow/txbf_partition/views.tcl),
# or write the top's abstract (flow/handoff/abstract.tcl)
ifeq ($(BLOCK),txbf_partition)
	cp $(BUILD)/views/txbf_partition.lef $(HANDOFF)/
	cp $(BUILD)/views/txbf_partition_slow.lib $(HANDOFF)/txbf_partition_slow_1p08V_125C.lib
	cp $(BUILD)/views/txbf_partition_typ.lib $(HANDOFF)/txbf_partition_typ_1p20V_25C.lib
	cp $(BUILD)/views/txbf_partition_fast.lib $(HANDOFF)/txbf_partition_fast_1p32V_m40C.lib
else
	@$(HANDOFF_ENV) $(HANDOFF_TOOL) flow/handoff/abstract.tcl > $(HANDOFF)/logs/abstract.log 2>&1 \
	  || { cat $(HANDOFF)/logs/abstract.log; exit 1; }
	@grep "^abstract: " $(HANDOFF)/logs/abstract.log
endif

# Copy the committed UPF, with the partition's own for its domain
	cp upf/txbf_partition.upf $(if $(filter txbf_top,$(BLOCK)),upf/txbf_top.upf) $(HANDOFF)/
	@ls -l $(HANDOFF)

# Both levels, the partition first because the top reads its views
handoff-all:
	$(MAKE) --no-print-directory BLOCK=txbf_partition handoff
	$(MAKE) --no-print-directory BLOCK=txbf_top handoff

# CI: partition through placement, constraints and floorplan held to target
ci-flow:
	$(MAKE) --no-print-directory BLOCK=txbf_partition place
	$(MAKE) --no-print-directory BLOCK=txbf_partition check-constraints check-floorplan

# Read each mode's constraints on the placed design, and fail on any timer
# warning (a name that matches nothing) or anything check_setup reports
CHECK_DB ?= $(RESULTS)/3_place.odb
MODES    ?= func shift flow
SDC_DIR  ?= flow/$(BLOCK)
check-constraints:
	@for mode in $(MODES); do \
	  log=$(BUILD)/check_sdc_$$mode.log; \
	  CHECK_DB=$(CHECK_DB) CHECK_SDC=$(SDC_DIR)/$$mode.sdc CHECK_ASYNC="rst_n" \
	    openroad -threads 8 -no_init -no_splash -exit flow/common/check_sdc.tcl > $$log 2>&1 \
	    || { cat $$log; exit 1; }; \
	  if grep -E "WARNING STA|Error" $$log; then echo "check_sdc: $$mode has timer warnings"; exit 1; fi; \
	  tail -n 1 $$log; \
	done

check-floorplan:
	CHECK_DB=$(CHECK_DB) openroad -threads 8 -no_init -no_splash -exit tests/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/check_floorplan.log
	CHECK_DB=$(CHECK_DB) SPARE_LEVEL=partition openroad -threads 8 -no_init -no_splash -exit tests/layout/spares.tcl \
	  2>&1 | tee $(BUILD)/check_spares.log

# Draw the placed partition for the run record
PICTURE ?= runs/$(BLOCK)_place.png
picture:
	PICTURE_DB=$(CHECK_DB) PICTURE_DEF=$(BUILD)/picture.def \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/picture.log 2>&1
	PICTURE_DEF=$(BUILD)/picture.def PICTURE=$(PICTURE) \
	  PICTURE_LEFS="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  $(if $(filter txbf_top,$(BLOCK)),$(PARTITION_VIEWS)/txbf_partition.lef)" \
	  klayout -zz -r flow/common/picture.py

# Picture of the final GDS, with the macros drawn from their own GDS
.PHONY: picture-gds
picture-gds:
	PICTURE_GDS=$(RESULTS)/6_final.gds PICTURE=$(PICTURE) klayout -zz -r flow/common/picture_gds.py

clean-block:
	rm -rf $(BUILD)

# Both levels to GDS, sign-off and the project's own checks. It takes
# hours, and runs outside CI.
.PHONY: signoff
signoff:
	bash tests/signoff.sh

# Landing checks, as run by CI
.PHONY: ci
ci:
	bash tests/ci.sh
