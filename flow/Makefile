# Physical flow of dbf on ORFS, through placement

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW := $(abspath .)
PROJECT := $(abspath ..)
WORK := $(PROJECT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
NUM_CORES ?= 4

RESULTS := $(WORK)/results/asap7/dbf/base
LOGS := $(WORK)/logs/asap7/dbf/base
REPORTS := $(WORK)/reports/asap7/dbf/base
PLATFORM := $(WORK)/platform/asap7

# The platform's config.mk overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4
# has no scan twin, and every flop must become an SDFH.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(PROJECT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW)/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)'

.PHONY: platform synth floorplan place place-full cts tree-hold grt route final eco check check-targets ir snapshot cells clean

# Reduced stack
platform: $(PLATFORM)/.built
$(PLATFORM)/.built: $(FLOW)/make_platform.py
	$(PYTHON) $(FLOW)/make_platform.py $(FLOW_HOME)/platforms/asap7 $(PLATFORM)
	touch $@

# A changed script sends its stage and every later one back to the start.
$(WORK)/synth.inputs: $(FLOW)/synth.tcl $(FLOW)/config.mk | platform
	$(ORFS) clean_synth clean_floorplan clean_place
	touch $@
$(WORK)/floorplan.inputs: $(FLOW)/pins.tcl $(FLOW)/macros.tcl $(FLOW)/pdn.tcl $(FLOW)/supply_pins.tcl $(FLOW)/outline.mk $(WORK)/synth.inputs
	$(ORFS) clean_floorplan clean_place
	touch $@
$(WORK)/place.inputs: $(FLOW)/scan_stitch.tcl $(FLOW)/repair_timing.tcl $(wildcard $(PROJECT)/constraints/*.sdc) $(FLOW)/dbf.sdc $(WORK)/floorplan.inputs
	$(ORFS) clean_place
	touch $@

RTL := $(or $(DESIGN_SOURCES),$(wildcard $(PROJECT)/rtl/*.sv))

$(RESULTS)/1_synth.odb: $(WORK)/synth.inputs $(RTL) $(FLOW)/scan_replace.tcl
	$(ORFS) synth
	cd $(PROJECT) && SCAN_DB=$@ openroad -exit -no_init $(FLOW)/scan_replace.tcl | tee $(REPORTS)/scan_replace.log
	cd $(PROJECT) && CELLS_DB=$(RESULTS)/1_synth.odb openroad -exit -no_init $(FLOW)/cells.tcl | tee $(REPORTS)/synth_cells.txt

synth: $(RESULTS)/1_synth.odb

# The outline is frozen in outline.mk; this one, from the current synthesis, is what check-targets
# holds against it.
$(WORK)/outline.mk: $(RESULTS)/1_synth.odb
	cd $(PROJECT) && RESULTS_DIR=$(RESULTS) PLACE_SITE=asap7sc7p5t OUTLINE_FILE=$@.new \
	  openroad -exit -no_init $(FLOW)/outline.tcl > $(REPORTS)/outline.log || { cat $(REPORTS)/outline.log; rm -f $@; exit 1; }
	tail -1 $(REPORTS)/outline.log
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

floorplan: synth $(WORK)/floorplan.inputs
	$(ORFS) floorplan

# Through global placement, with the scan chains stitched (CI)
place: floorplan $(WORK)/place.inputs
	$(ORFS) 3_3_place_gp

# Repair and detailed placement
place-full: place
	$(ORFS) place

# Clock tree, routing, fill and GDS, with the settings of route.mk on top of config.mk
ROUTE = $(MAKE) --no-print-directory -C $(PROJECT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW)/route.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)'

# ORFS decides whether placement is up to date; later stages follow its database's date.
$(RESULTS)/3_place.odb: FORCE place
	$(ORFS) place
FORCE:

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(FLOW)/route.mk $(FLOW)/cts_memories.tcl $(FLOW)/post_cts.tcl $(FLOW)/clock_balance.tcl $(FLOW)/scan_reorder.tcl
	$(ROUTE) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(FLOW)/route_global.tcl $(FLOW)/route_layers.tcl $(FLOW)/route_report.tcl $(FLOW)/clock_balance.tcl
	$(ROUTE) run RUN_SCRIPT=$(FLOW)/route_global.tcl RUN_LOG_NAME_STEM=5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ROUTE) do-finish
	$(ROUTE) do-gds

# ECO on the routed database, in four rounds
# Sign-off extracts the routed layout of the round before (its timing comes along, as the record
# of the start), and eco.tcl repairs at those parasitics; each round is finished and streamed like
# the base (runs/eco-rebuild.rst).
# - eco, from base: every repair move, 20 ps setup margin.
# - eco2, from eco: setup repair kept to cells of the same footprint (threshold-voltage swaps) at
#   30 ps. Round one estimates the nets that it changes from placement, and a new wire buffer's
#   87-load net across the write crossbar, estimated at 32 ps to its critical load, took 139 ps
#   once routed; rebuffering in a second full round stopped on a net that round one had changed
#   (RSZ-0074).
# - eco3, from eco2: the same, with repair_design kept to the same footprint too, swaps keeping
#   their wires and large nets of neighbours keeping theirs (ECO_FOOTPRINT_DIFF).
# - eco4, from eco3: only what sign-off still fails, by hand (ECO_TARGETED): slew drivers sized
#   up, a buffer at each endpoint that misses hold.
SIGNOFF ?= signoff
ECO_PORT_BUFFER ?= BUFx4_ASAP7_75t_L
ECO_ATTEMPTS ?= 8

# eco_round: variant, variant it starts from, setup margin in ps, setup repair arguments, other
# settings of eco.tcl
define eco_round
$(PROJECT)/build/$(1)-start/parasitics/SS.spef: $(WORK)/results/asap7/dbf/$(2)/6_final.gds
	cd $(PROJECT) && $(SIGNOFF) run signoff/dbf.toml --only parasitics -D variant=$(2) --out $(PROJECT)/build/$(1)-start
	test -s $$@

$(WORK)/results/asap7/dbf/$(1)/5_eco_grt.odb: $(PROJECT)/build/$(1)-start/parasitics/SS.spef $(FLOW)/eco.tcl
	mkdir -p $$(@D)
	cp $(WORK)/results/asap7/dbf/$(2)/5_route.odb $$(@D)/5_eco_start.odb
	cp $(WORK)/results/asap7/dbf/$(2)/5_route.sdc $$(@D)/5_eco_start.sdc
	ECO_SPEF_DIR=$(PROJECT)/build/$(1)-start/parasitics ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) \
	  ECO_SETUP_ARGS='$(4)' $(5) \
	  $(ROUTE) FLOW_VARIANT=$(1) SETUP_SLACK_MARGIN=$(3) run RUN_SCRIPT=$(FLOW)/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco
	test -s $$@

# Detailed routing, each attempt in a session of its own from 5_eco_grt; an attempt that stops on
# a pin without access point lists that pin's net for the next one (eco_route.tcl).
$(WORK)/results/asap7/dbf/$(1)/5_route.odb: $(WORK)/results/asap7/dbf/$(1)/5_eco_grt.odb $(FLOW)/eco_route.tcl
	rm -f $$(@D)/eco_strip_nets.txt $$@
	for attempt in $$$$(seq 1 $(ECO_ATTEMPTS)); do \
	  ECO_STRIP_FILE=$$(@D)/eco_strip_nets.txt $(ROUTE) FLOW_VARIANT=$(1) run \
	    RUN_SCRIPT=$(FLOW)/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_$$$$attempt && exit 0; \
	  grep -q '^eco_route: RETRY' $(WORK)/logs/asap7/dbf/$(1)/5_5_eco_route_$$$$attempt.log || exit 1; \
	done; \
	echo "eco: routing stopped on pins without access points in all $(ECO_ATTEMPTS) attempts"; exit 1
	test -s $$@

$(WORK)/results/asap7/dbf/$(1)/6_final.gds: $(WORK)/results/asap7/dbf/$(1)/5_route.odb
	$(ROUTE) FLOW_VARIANT=$(1) do-finish
	$(ROUTE) FLOW_VARIANT=$(1) do-gds
endef

ECO_SAME_FOOTPRINT := -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -match_cell_footprint
$(eval $(call eco_round,eco,base,20,,))
$(eval $(call eco_round,eco2,eco,30,$(ECO_SAME_FOOTPRINT),))
$(eval $(call eco_round,eco3,eco2,30,$(ECO_SAME_FOOTPRINT),ECO_FOOTPRINT_DIFF=1 MATCH_CELL_FOOTPRINT=1))
$(eval $(call eco_round,eco4,eco3,30,,ECO_FOOTPRINT_DIFF=1 ECO_TARGETED=1))

# Hold endpoints of the tree before repair, both modes at the fast corner
tree-hold:
	for mode in func shift; do \
	  TREE_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(FLOW)/tree_hold.tcl RUN_LOG_NAME_STEM=tree_hold_$$mode || exit 1; \
	done
	grep -h '^tree_hold:' $(LOGS)/tree_hold_func.log $(LOGS)/tree_hold_shift.log

cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds
eco: $(WORK)/results/asap7/dbf/eco4/6_final.gds

# Constraints of the two sign-off modes
SDC_FUNC := constraints/dbf_func.sdc
SDC_SHIFT := constraints/dbf_shift.sdc

# CI checks on the last placed database: check for constraints, endpoints, macros and supplies,
# check-targets for the floorplan and scan targets. A check passes only on its own PASS line.
CHECK_DB ?= $(lastword $(wildcard $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb))
check:
	test -n "$(CHECK_DB)"
	CHECK_DB=$(CHECK_DB) CHECK_MODE=func CHECK_SDC="$(SDC_FUNC)" $(ORFS) run \
	  RUN_SCRIPT=$(FLOW)/check_flow.tcl RUN_LOG_NAME_STEM=check_func
	grep -q '^check_flow: PASS' $(LOGS)/check_func.log
	CHECK_DB=$(CHECK_DB) CHECK_MODE=shift CHECK_SDC="$(SDC_SHIFT)" $(ORFS) run \
	  RUN_SCRIPT=$(FLOW)/check_flow.tcl RUN_LOG_NAME_STEM=check_shift
	grep -q '^check_flow: PASS' $(LOGS)/check_shift.log

check-targets: $(WORK)/outline.mk
	test -n "$(CHECK_DB)"
	TARGETS_DB=$(CHECK_DB) OUTLINE_FILE=$(WORK)/outline.mk \
	  TARGETS_LEGAL=$(if $(findstring 3_3_place_gp,$(CHECK_DB)),0,1) $(ORFS) run \
	  RUN_SCRIPT=$(FLOW)/check_targets.tcl RUN_LOG_NAME_STEM=check_targets
	grep -q '^check_targets: PASS' $(LOGS)/check_targets.log

# Static IR drop of the placed design
ir:
	IR_DB=$(CHECK_DB) $(ORFS) run RUN_SCRIPT=$(FLOW)/ir.tcl RUN_LOG_NAME_STEM=ir
	grep -q '^ir: PASS' $(LOGS)/ir.log

# Layout picture of the last placed database
snapshot:
	cd $(PROJECT) && SNAPSHOT_DB=$(CHECK_DB) SNAPSHOT_TSV=$(REPORTS)/snapshot.tsv \
	  openroad -exit -no_init $(FLOW)/snapshot.tcl > /dev/null
	$(KLAYOUT_PYTHON) $(FLOW)/snapshot.py $(REPORTS)/snapshot.tsv $(REPORTS)/snapshot.png

# README picture of a routed database, 960 px wide for 480 px on the page: memories, logic
# density, M7 straps and the M7 band. Relative paths are taken from the project's root, e.g.
# make -C flow layout-picture PICTURE_DB=build/flow/results/asap7/dbf/eco4/6_final.odb PICTURE_PNG=runs/signed-off-layout.png
PICTURE_DB ?= $(WORK)/results/asap7/dbf/eco4/6_final.odb
PICTURE_PNG ?= $(REPORTS)/layout_picture.png
PICTURE_TSV ?= $(REPORTS)/layout_picture.tsv
.PHONY: layout-picture
layout-picture:
	cd $(PROJECT) && test -f $(PICTURE_DB) && mkdir -p $(dir $(PICTURE_PNG)) $(dir $(PICTURE_TSV))
	cd $(PROJECT) && PICTURE_DB=$(PICTURE_DB) PICTURE_TSV=$(PICTURE_TSV) \
	  openroad -exit -no_init -threads 2 $(FLOW)/layout_picture.tcl > /dev/null
	cd $(PROJECT) && $(KLAYOUT_PYTHON) $(FLOW)/layout_picture.py $(PICTURE_TSV) $(PICTURE_PNG)

# Cell classes of the last stage reached
cells:
	cd $(PROJECT) && CELLS_DB=$(lastword $(sort $(wildcard $(RESULTS)/[1-6]_*.odb))) openroad -exit -no_init $(FLOW)/cells.tcl

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(WORK)/*.inputs $(WORK)/outline.mk

# Static IR drop of a routed database at sign-off's instance power, fed at the supply pins of both
# edges and of the south edge alone (the case of two blocks abutted at their north edges).
# Relative paths are taken from the project's root.
IR_DB ?= $(WORK)/results/asap7/dbf/eco4/6_final.odb
IR_POWER ?= $(PROJECT)/build/signoff/dbf/power/instances.tsv
IR_OUT ?= $(REPORTS)/ir_feed
.PHONY: ir-feed
ir-feed:
	IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_FEED=both IR_OUT=$(IR_OUT) $(ORFS) LOG_DIR=$(REPORTS) run \
	  RUN_SCRIPT=$(FLOW)/ir_feed.tcl RUN_LOG_NAME_STEM=ir_feed_both
	IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_FEED=south IR_OUT=$(IR_OUT) $(ORFS) LOG_DIR=$(REPORTS) run \
	  RUN_SCRIPT=$(FLOW)/ir_feed.tcl RUN_LOG_NAME_STEM=ir_feed_south
