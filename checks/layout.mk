# Checks of the routed layout and its GDS, beside sign-off. A check passes only on its own PASS line.

LAYOUT_CHECKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_ROOT := $(abspath $(LAYOUT_CHECKS)/..)
LAYOUT_BUILD := $(LAYOUT_ROOT)/build/checks-layout
FLOW_HOME ?= /opt/orfs/flow
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
THREADS ?= 2
LAYOUT_OPENROAD = openroad -exit -no_init -threads $(THREADS)

VARIANT ?= eco4
DB ?= build/flow/results/asap7/dbf/$(VARIANT)/6_final.odb
GDS ?= build/flow/results/asap7/dbf/$(VARIANT)/6_final.gds
# The map the flow streams with is the LEF/DEF layer map of this technology file.
GDS_TECH ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
# Sign-off writes its parasitics to build/signoff/dbf/parasitics (SS.spef, TT.spef, FF.spef). Left
# empty, the clock tree is timed on placement parasitics.
CLOCK_SPEF_DIR ?=

# Liberty files of each corner, as the flow's platform lists them. MAKEFLAGS is cleared so that
# this make's own variables stay out of the query.
LAYOUT_ORFS_QUERY = MAKEFLAGS= $(MAKE) --no-print-directory -s -C $(LAYOUT_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk WORK_HOME=$(LAYOUT_ROOT)/build/flow
layout_orfs = $(shell $(LAYOUT_ORFS_QUERY) $(addprefix print-,$(1)) | sed 's/^[^:]*: //')
CLOCK_LIBS_slow ?= $(call layout_orfs,WC_NLDM_LIB_FILES ADDITIONAL_LIBS)
CLOCK_LIBS_typical ?= $(call layout_orfs,TC_NLDM_LIB_FILES ADDITIONAL_LIBS)
CLOCK_LIBS_fast ?= $(call layout_orfs,BC_NLDM_LIB_FILES ADDITIONAL_LIBS)
CLOCK_SET_RC ?= $(call layout_orfs,SET_RC_TCL)

.PHONY: layout-checks layout-selftests band-m7 gds-layers layout-figures clock-tree
.PHONY: band-m7-selftest gds-layers-selftest layout-figures-selftest clock-tree-selftest

layout-checks: band-m7 gds-layers layout-figures clock-tree

layout-selftests: band-m7-selftest gds-layers-selftest layout-figures-selftest clock-tree-selftest

$(LAYOUT_BUILD):
	mkdir -p $@

# M7 band
band-m7: | $(LAYOUT_BUILD)
	cd $(LAYOUT_ROOT) && BAND_DB=$(DB) $(LAYOUT_OPENROAD) checks/band_m7.tcl 2>&1 | tee $(LAYOUT_BUILD)/band_m7.log
	grep -q '^band_m7: PASS' $(LAYOUT_BUILD)/band_m7.log

# M8, M9 and their vias in the GDS
gds-layers: | $(LAYOUT_BUILD)
	cd $(LAYOUT_ROOT) && $(KLAYOUT_PYTHON) checks/gds_layers.py --tech $(GDS_TECH) $(GDS) 2>&1 \
	  | tee $(LAYOUT_BUILD)/gds_layers.log
	grep -q '^gds_layers: PASS' $(LAYOUT_BUILD)/gds_layers.log

# Threshold voltages, utilization and scan chains
layout-figures: | $(LAYOUT_BUILD)
	cd $(LAYOUT_ROOT) && FIGURES_DB=$(DB) $(LAYOUT_OPENROAD) checks/layout_figures.tcl 2>&1 \
	  | tee $(LAYOUT_BUILD)/layout_figures.log
	grep -q '^layout_figures: PASS' $(LAYOUT_BUILD)/layout_figures.log

# Clock tree, one session for each mode and corner (make -j2 runs two at a time)
CLOCK_DIR := $(LAYOUT_BUILD)/clock_tree
CLOCK_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow typical fast,clock-tree-$(mode)_$(corner)))
.PHONY: $(CLOCK_SESSIONS)

clock-tree-%_slow: export CLOCK_LIBS = $(CLOCK_LIBS_slow)
clock-tree-selftest: export CLOCK_LIBS = $(CLOCK_LIBS_slow)
clock-tree-%_typical: export CLOCK_LIBS = $(CLOCK_LIBS_typical)
clock-tree-%_fast: export CLOCK_LIBS = $(CLOCK_LIBS_fast)

# A failed session leaves no PASS status in its rows, which the summary reports.
$(CLOCK_SESSIONS): clock-tree-%: | $(LAYOUT_BUILD)
	mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_DIR)/$*.tsv
	cd $(LAYOUT_ROOT) && CLOCK_DB=$(DB) CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CLOCK_SET_RC=$(CLOCK_SET_RC) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) CLOCK_DIR=$(CLOCK_DIR) \
	  $(LAYOUT_OPENROAD) checks/clock_tree.tcl > $(CLOCK_DIR)/$*.log 2>&1 || true
	grep '^clock_tree:' $(CLOCK_DIR)/$*.log || true

clock-tree: $(CLOCK_SESSIONS)
	cd $(LAYOUT_ROOT) && CLOCK_SUMMARY=$(LAYOUT_BUILD)/clock_tree.tsv CLOCK_DIR=$(CLOCK_DIR) \
	  $(LAYOUT_OPENROAD) checks/clock_tree.tcl 2>&1 | tee $(LAYOUT_BUILD)/clock_tree.log
	grep -q '^clock_tree: PASS' $(LAYOUT_BUILD)/clock_tree.log

# Self-tests: each check must fail on a broken input. SELFTEST_DB is the database that gets broken.
SELFTEST_DB ?= $(DB)

band-m7-selftest: | $(LAYOUT_BUILD)
	cd $(LAYOUT_ROOT) && for part in shapes obstruction; do \
	  rm -f $(LAYOUT_BUILD)/band_$$part.odb; \
	  BAND_DB=$(SELFTEST_DB) BAND_BREAK=$$part BAND_BREAK_DB=$(LAYOUT_BUILD)/band_$$part.odb \
	    $(LAYOUT_OPENROAD) checks/band_m7.tcl > $(LAYOUT_BUILD)/band_$$part.log 2>&1 || exit 1; \
	  BAND_DB=$(LAYOUT_BUILD)/band_$$part.odb $(LAYOUT_OPENROAD) checks/band_m7.tcl \
	    >> $(LAYOUT_BUILD)/band_$$part.log 2>&1; \
	  grep '^band_m7: \(FAIL\|PASS\)' $(LAYOUT_BUILD)/band_$$part.log || true; \
	done
	grep -q '^band_m7: FAIL 8 shapes' $(LAYOUT_BUILD)/band_shapes.log
	grep -q '^band_m7: FAIL .*no M7 obstruction' $(LAYOUT_BUILD)/band_obstruction.log
	! grep -q '^band_m7: PASS' $(LAYOUT_BUILD)/band_shapes.log $(LAYOUT_BUILD)/band_obstruction.log
	@echo "band-m7-selftest: both broken copies FAIL as they should"

gds-layers-selftest: | $(LAYOUT_BUILD)
	rm -f $(LAYOUT_BUILD)/gds_layers_m8.gds
	cd $(LAYOUT_ROOT) && $(KLAYOUT_PYTHON) checks/gds_layers.py --tech $(GDS_TECH) --write-test \
	  $(LAYOUT_BUILD)/gds_layers_m8.gds
	cd $(LAYOUT_ROOT) && $(KLAYOUT_PYTHON) checks/gds_layers.py --tech $(GDS_TECH) $(LAYOUT_BUILD)/gds_layers_m8.gds \
	  > $(LAYOUT_BUILD)/gds_layers_selftest.log 2>&1 || true
	cat $(LAYOUT_BUILD)/gds_layers_selftest.log
	grep -q '^gds_layers: FAIL placed shapes on 80/0 M8 2' $(LAYOUT_BUILD)/gds_layers_selftest.log
	@echo "gds-layers-selftest: the M8 test layout FAILs as it should"

layout-figures-selftest: | $(LAYOUT_BUILD)
	rm -f $(LAYOUT_BUILD)/figures_broken.odb
	cd $(LAYOUT_ROOT) && FIGURES_DB=$(SELFTEST_DB) FIGURES_BREAK_DB=$(LAYOUT_BUILD)/figures_broken.odb \
	  $(LAYOUT_OPENROAD) checks/layout_figures.tcl > $(LAYOUT_BUILD)/figures_broken.log 2>&1
	cd $(LAYOUT_ROOT) && FIGURES_DB=$(LAYOUT_BUILD)/figures_broken.odb \
	  $(LAYOUT_OPENROAD) checks/layout_figures.tcl >> $(LAYOUT_BUILD)/figures_broken.log 2>&1 || true
	grep '^layout_figures: \(wrote\|FAIL\|PASS\)' $(LAYOUT_BUILD)/figures_broken.log
	grep -q '^layout_figures: FAIL chain 3 breaks' $(LAYOUT_BUILD)/figures_broken.log
	! grep -q '^layout_figures: PASS' $(LAYOUT_BUILD)/figures_broken.log
	@echo "layout-figures-selftest: the broken chain FAILs as it should"

# A session without its SPEF fails, and the summary then misses sessions.
clock-tree-selftest: | $(LAYOUT_BUILD)
	rm -rf $(LAYOUT_BUILD)/clock_selftest
	mkdir -p $(LAYOUT_BUILD)/clock_selftest/parasitics
	cd $(LAYOUT_ROOT) && CLOCK_DB=$(SELFTEST_DB) CLOCK_MODE=func CLOCK_CORNER=slow \
	  CLOCK_SET_RC=$(CLOCK_SET_RC) CLOCK_SPEF_DIR=$(LAYOUT_BUILD)/clock_selftest/parasitics \
	  CLOCK_DIR=$(LAYOUT_BUILD)/clock_selftest $(LAYOUT_OPENROAD) checks/clock_tree.tcl \
	  > $(LAYOUT_BUILD)/clock_selftest/session.log 2>&1 || true
	cd $(LAYOUT_ROOT) && CLOCK_SUMMARY=$(LAYOUT_BUILD)/clock_selftest/clock_tree.tsv \
	  CLOCK_DIR=$(LAYOUT_BUILD)/clock_selftest \
	  $(LAYOUT_OPENROAD) checks/clock_tree.tcl > $(LAYOUT_BUILD)/clock_selftest/summary.log 2>&1 || true
	grep -h '^clock_tree: FAIL' $(LAYOUT_BUILD)/clock_selftest/session.log $(LAYOUT_BUILD)/clock_selftest/summary.log
	grep -q '^clock_tree: FAIL no SS.spef' $(LAYOUT_BUILD)/clock_selftest/session.log
	grep -q '^clock_tree: FAIL func slow: no results' $(LAYOUT_BUILD)/clock_selftest/summary.log
	! grep -q '^clock_tree: PASS' $(LAYOUT_BUILD)/clock_selftest/summary.log
	@echo "clock-tree-selftest: the session without parasitics and the summary FAIL as they should"
