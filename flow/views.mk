# Hand-off views of the routed block, written into build/views from the layout that sign-off reads
# (ECO round four). Included from the top Makefile after checks/layout.mk, whose Liberty lists
# of each corner it uses.

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR := build/views
VIEWS_VARIANT ?= eco4
VIEWS_RESULTS := build/flow/results/asap7/dbf/$(VIEWS_VARIANT)
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
# Chain list that the flow wrote after the clock tree; the ECO rounds do not restitch.
VIEWS_CHAINS ?= build/flow/results/asap7/dbf/base/scan_chains_cts.txt
# Sign-off's own export and extraction of the layout, into a folder of their own
VIEWS_SIGNOFF := build/views-signoff
VIEWS_OPENROAD = openroad -exit -no_init -threads 2
VIEWS_CORNERS := SS TT FF

VIEW_FILES := $(addprefix $(VIEWS_DIR)/,dbf.gds dbf.lef dbf.v dbf_func.sdc dbf_shift.sdc dbf_scan_chains.txt \
  $(foreach corner,$(VIEWS_CORNERS),dbf_$(corner).lib dbf_$(corner).spef))

.PHONY: view-files views-update

view-files: $(VIEW_FILES)

$(VIEWS_SIGNOFF)/parasitics/SS.spef: $(VIEWS_DB)
	cd $(VIEWS_ROOT) && $(SIGNOFF) run signoff/dbf.toml --only parasitics -D variant=$(VIEWS_VARIANT) \
	  -j 4 --out $(abspath $(VIEWS_SIGNOFF))
	test -s $@

$(VIEWS_DIR)/dbf_%.spef: $(VIEWS_SIGNOFF)/parasitics/SS.spef
	mkdir -p $(@D)
	test -s $(VIEWS_SIGNOFF)/parasitics/$*.spef
	cp $(VIEWS_SIGNOFF)/parasitics/$*.spef $@

$(VIEWS_DIR)/dbf.v: $(VIEWS_SIGNOFF)/parasitics/SS.spef
	mkdir -p $(@D)
	test -s $(VIEWS_SIGNOFF)/layout/final.v
	cp $(VIEWS_SIGNOFF)/layout/final.v $@

$(VIEWS_DIR)/dbf.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/dbf.lef: $(VIEWS_DB) flow/views_lef.tcl flow/views_lef_openings.py
	mkdir -p $(@D)
	cd $(VIEWS_ROOT) && VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$@ VIEWS_PYTHON=$(PYTHON) $(VIEWS_OPENROAD) \
	  flow/views_lef.tcl \
	  > $(VIEWS_DIR)/dbf_lef.log 2>&1 || { tail -20 $(VIEWS_DIR)/dbf_lef.log; rm -f $@; exit 1; }
	tail -1 $(VIEWS_DIR)/dbf_lef.log

# Chains traced in the database, which must agree with the flow's list flop by flop
$(VIEWS_DIR)/dbf_scan_chains.txt: $(VIEWS_DB) $(VIEWS_CHAINS) flow/views_chains.tcl
	mkdir -p $(@D)
	cd $(VIEWS_ROOT) && VIEWS_DB=$(VIEWS_DB) VIEWS_CHAINS=$(VIEWS_CHAINS) VIEWS_OUT=$@ $(VIEWS_OPENROAD) \
	  flow/views_chains.tcl > $(VIEWS_DIR)/dbf_scan_chains.log 2>&1 || \
	  { tail -20 $(VIEWS_DIR)/dbf_scan_chains.log; rm -f $@; exit 1; }
	tail -1 $(VIEWS_DIR)/dbf_scan_chains.log

# Each corner in a session of its own: with several loaded, the fast view would get the slow
# corner's clock-to-output.
VIEWS_LIBS_SS = $(CLOCK_LIBS_slow)
VIEWS_LIBS_TT = $(CLOCK_LIBS_typical)
VIEWS_LIBS_FF = $(CLOCK_LIBS_fast)

$(VIEWS_DIR)/dbf_%.lib: $(VIEWS_DIR)/dbf_%.spef $(VIEWS_DB) flow/views_lib.tcl $(wildcard constraints/*.sdc)
	cd $(VIEWS_ROOT) && VIEWS_CORNER=$* VIEWS_OUT=$@ VIEWS_SPEF=$(VIEWS_DIR)/dbf_$*.spef \
	  VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_DB=$(VIEWS_DB) $(VIEWS_OPENROAD) flow/views_lib.tcl \
	  > $(VIEWS_DIR)/dbf_$*_lib.log 2>&1 || { tail -20 $(VIEWS_DIR)/dbf_$*_lib.log; rm -f $@; exit 1; }
	tail -1 $(VIEWS_DIR)/dbf_$*_lib.log

# The port budgets' reference register is chosen at the slow corner.
$(VIEWS_DIR)/dbf_%.sdc: $(VIEWS_DIR)/dbf_SS.spef $(VIEWS_DB) flow/views_sdc.tcl $(wildcard constraints/*.sdc)
	cd $(VIEWS_ROOT) && VIEWS_MODE=$* VIEWS_OUT=$@ VIEWS_SPEF=$(VIEWS_DIR)/dbf_SS.spef \
	  VIEWS_LIBS="$(VIEWS_LIBS_SS)" VIEWS_DB=$(VIEWS_DB) $(VIEWS_OPENROAD) flow/views_sdc.tcl \
	  > $(VIEWS_DIR)/dbf_$*_sdc.log 2>&1 || { tail -20 $(VIEWS_DIR)/dbf_$*_sdc.log; rm -f $@; exit 1; }
	tail -1 $(VIEWS_DIR)/dbf_$*_sdc.log

# Committed copies, which sign-off's rebuilt check holds equal to the built ones
views-update: view-files
	mkdir -p views
	cp $(VIEWS_DIR)/dbf.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dbf_$(corner).lib) views/
