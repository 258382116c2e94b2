# Checks of the hand-off views against the signed-off layout, included from the top Makefile after
# checks/layout.mk. A check passes only on its own PASS line.

VIEW_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEW_CHECKS_OUT ?= $(VIEW_CHECKS_ROOT)/build/checks-views
VIEW_CHECKS_INPUT ?= build/views
VIEW_CHECKS_DB ?= build/flow/results/asap7/dbf/eco4/6_final.odb
VIEW_CHECKS_LEF ?= $(VIEW_CHECKS_INPUT)/dbf.lef
VIEW_CHECKS_CHAINS ?= build/flow/results/asap7/dbf/base/scan_chains_cts.txt
# The pin-access top has the chip's M1-M7 stack: the technology LEF and tracks of the flow's
# reduced platform.
VIEW_CHECKS_TECH_LEF ?= $(VIEW_CHECKS_ROOT)/build/flow/platform/asap7/lef/asap7_tech_1x_201209.lef
VIEW_CHECKS_TRACKS ?= $(VIEW_CHECKS_ROOT)/build/flow/platform/asap7/openRoad/make_tracks.tcl
VIEW_CHECKS_THREADS ?= 2
# A session that runs longer than this is stopped and its corner fails.
VIEW_CHECKS_TIMEOUT ?= 900
VIEW_CHECKS_OPENROAD = timeout $(VIEW_CHECKS_TIMEOUT) openroad -exit -no_init -threads $(VIEW_CHECKS_THREADS)
VIEW_CHECKS_STA = timeout $(VIEW_CHECKS_TIMEOUT) sta -exit -no_init -no_splash -threads $(VIEW_CHECKS_THREADS)

# Liberty of each corner as the platform lists it (checks/layout.mk), passed to the sessions in the
# environment
VIEW_CHECKS_LIBS_SS ?= $(CLOCK_LIBS_slow)
VIEW_CHECKS_LIBS_TT ?= $(CLOCK_LIBS_typical)
VIEW_CHECKS_LIBS_FF ?= $(CLOCK_LIBS_fast)
views-lib views-lib-selftest: export MODEL_LIBS_SS = $(VIEW_CHECKS_LIBS_SS)
views-lib: export MODEL_LIBS_TT = $(VIEW_CHECKS_LIBS_TT)
views-lib: export MODEL_LIBS_FF = $(VIEW_CHECKS_LIBS_FF)

VIEW_LIB_DIR = $(VIEW_CHECKS_OUT)/lib
VIEW_SELFTEST_DIR = $(VIEW_CHECKS_OUT)/selftest

.PHONY: views-checks views-selftests views-lef views-lib views-pin-access views-lef-selftest \
  views-lib-selftest views-chains-selftest views-pin-access-selftest

views-checks: views-lef views-lib views-pin-access

views-selftests: views-lef-selftest views-lib-selftest views-chains-selftest views-pin-access-selftest

$(VIEW_CHECKS_OUT) $(VIEW_LIB_DIR) $(VIEW_SELFTEST_DIR):
	mkdir -p $@

# Abstract against the database
views-lef: | $(VIEW_CHECKS_OUT)
	cd $(VIEW_CHECKS_ROOT) && $(VIEW_CHECKS_OPENROAD) -python checks/views_lef.py --db $(VIEW_CHECKS_DB) \
	  $(VIEW_CHECKS_LEF) 2>&1 | tee $(VIEW_CHECKS_OUT)/views_lef.log
	grep -q '^views_lef: PASS' $(VIEW_CHECKS_OUT)/views_lef.log

# Pin access of abstract $(1), one instance in a small top
define view_pin_access
PIN_ACCESS_TECH_LEF=$(VIEW_CHECKS_TECH_LEF) PIN_ACCESS_TRACKS=$(VIEW_CHECKS_TRACKS) PIN_ACCESS_LEF=$(1) \
  $(VIEW_CHECKS_OPENROAD) checks/views_pin_access.tcl
endef

views-pin-access: | $(VIEW_CHECKS_OUT)
	cd $(VIEW_CHECKS_ROOT) && $(call view_pin_access,$(VIEW_CHECKS_LEF)) 2>&1 \
	  | tee $(VIEW_CHECKS_OUT)/views_pin_access.log
	grep -q '^views_pin_access: PASS' $(VIEW_CHECKS_OUT)/views_pin_access.log

# One corner, flat then through the model, into directory $(2) with the model $(3)
define view_lib_corner
MODEL_SIDE=flat MODEL_CORNER=$(1) MODEL_DIR=$(2) MODEL_DB=$(VIEW_CHECKS_DB) \
  MODEL_SPEF=$(VIEW_CHECKS_INPUT)/dbf_$(1).spef MODEL_LIBS="$$MODEL_LIBS_$(1)" \
  $(VIEW_CHECKS_OPENROAD) checks/views_lib.tcl > $(2)/flat_$(1).log 2>&1; \
MODEL_SIDE=model MODEL_CORNER=$(1) MODEL_DIR=$(2) MODEL_LIB=$(3) MODEL_LIBS="$$MODEL_LIBS_$(1)" \
  $(VIEW_CHECKS_STA) checks/views_lib.tcl > $(2)/model_$(1).log 2>&1
endef

# The three corners run in two lanes, SS then FF beside TT. A corner whose sessions fail leaves no
# PASS status, which the summary reports.
views-lib: | $(VIEW_LIB_DIR)
	rm -f $(VIEW_LIB_DIR)/*.tsv $(VIEW_LIB_DIR)/*.sdc $(VIEW_LIB_DIR)/*.v
	cd $(VIEW_CHECKS_ROOT) && \
	  { { $(call view_lib_corner,SS,$(VIEW_LIB_DIR),$(VIEW_CHECKS_INPUT)/dbf_SS.lib); \
	      $(call view_lib_corner,FF,$(VIEW_LIB_DIR),$(VIEW_CHECKS_INPUT)/dbf_FF.lib); } & \
	    { $(call view_lib_corner,TT,$(VIEW_LIB_DIR),$(VIEW_CHECKS_INPUT)/dbf_TT.lib); } & \
	    wait; }
	grep -h '^views_lib:' $(VIEW_LIB_DIR)/*.log || true
	cd $(VIEW_CHECKS_ROOT) && MODEL_SIDE=summary MODEL_DIR=$(VIEW_LIB_DIR) $(VIEW_CHECKS_STA) checks/views_lib.tcl \
	  2>&1 | tee $(VIEW_CHECKS_OUT)/views_lib.log
	grep -q '^views_lib: PASS' $(VIEW_CHECKS_OUT)/views_lib.log

# Self-tests: each check must fail on a broken copy of its input, with the expected messages.
views-lef-selftest: | $(VIEW_SELFTEST_DIR)
	rm -f $(VIEW_SELFTEST_DIR)/dbf_broken.lef
	cd $(VIEW_CHECKS_ROOT) && $(VIEW_CHECKS_OPENROAD) -python checks/views_lef.py --db $(VIEW_CHECKS_DB) \
	  --write-broken $(VIEW_SELFTEST_DIR)/dbf_broken.lef $(VIEW_CHECKS_LEF) > $(VIEW_SELFTEST_DIR)/views_lef.log 2>&1
	cd $(VIEW_CHECKS_ROOT) && $(VIEW_CHECKS_OPENROAD) -python checks/views_lef.py --db $(VIEW_CHECKS_DB) \
	  $(VIEW_SELFTEST_DIR)/dbf_broken.lef >> $(VIEW_SELFTEST_DIR)/views_lef.log 2>&1 || true
	grep '^views_lef: \(wrote\|FAIL\|PASS\)' $(VIEW_SELFTEST_DIR)/views_lef.log
	grep -q '^views_lef: FAIL pin clk_core: .* moved' $(VIEW_SELFTEST_DIR)/views_lef.log
	grep -q '^views_lef: FAIL the band .* is not covered by an M7 obstruction' $(VIEW_SELFTEST_DIR)/views_lef.log
	grep -q '^views_lef: FAIL obstruction on M8' $(VIEW_SELFTEST_DIR)/views_lef.log
	! grep -q '^views_lef: PASS' $(VIEW_SELFTEST_DIR)/views_lef.log
	@echo "views-lef-selftest: the broken abstract FAILs as it should"

# The SS model with the clock-to-output delays of out_tvalid scaled up by 20% and the setup check
# of cur_tvalid removed
views-lib-selftest: | $(VIEW_SELFTEST_DIR)
	rm -f $(VIEW_SELFTEST_DIR)/*.tsv $(VIEW_SELFTEST_DIR)/*.sdc $(VIEW_SELFTEST_DIR)/dbf_SS_broken.lib
	cd $(VIEW_CHECKS_ROOT) && MODEL_SIDE=break MODEL_LIB=$(VIEW_CHECKS_INPUT)/dbf_SS.lib \
	  MODEL_DIR=$(VIEW_SELFTEST_DIR) MODEL_BROKEN=$(VIEW_SELFTEST_DIR)/dbf_SS_broken.lib \
	  $(VIEW_CHECKS_STA) checks/views_lib.tcl > $(VIEW_SELFTEST_DIR)/views_lib.log 2>&1
	cd $(VIEW_CHECKS_ROOT) && $(call view_lib_corner,SS,$(VIEW_SELFTEST_DIR),$(VIEW_SELFTEST_DIR)/dbf_SS_broken.lib)
	cd $(VIEW_CHECKS_ROOT) && MODEL_SIDE=summary MODEL_CORNERS=SS MODEL_DIR=$(VIEW_SELFTEST_DIR) \
	  $(VIEW_CHECKS_STA) checks/views_lib.tcl >> $(VIEW_SELFTEST_DIR)/views_lib.log 2>&1 || true
	grep '^views_lib: \(wrote\|FAIL\|PASS\)' $(VIEW_SELFTEST_DIR)/views_lib.log
	grep -q '^views_lib: FAIL SS out_tvalid setup: model .* outside' $(VIEW_SELFTEST_DIR)/views_lib.log
	grep -q '^views_lib: FAIL SS cur_tvalid setup: constrained in the flat block only' $(VIEW_SELFTEST_DIR)/views_lib.log
	! grep -q '^views_lib: PASS' $(VIEW_SELFTEST_DIR)/views_lib.log
	@echo "views-lib-selftest: the broken model FAILs as it should"

# The chain list with flops 100 and 101 of chain 2 exchanged, against which the chain view must not
# be written
views-chains-selftest: | $(VIEW_SELFTEST_DIR)
	rm -f $(VIEW_SELFTEST_DIR)/chains_swapped.txt $(VIEW_SELFTEST_DIR)/dbf_scan_chains.txt
	awk '$$1 == "chain" { chain = $$2; flop = 0; print; next } \
	  chain == 2 && flop == 100 { held = $$0; flop++; next } \
	  { print; if (chain == 2 && flop == 101) print held; flop++ }' \
	  $(VIEW_CHECKS_CHAINS) > $(VIEW_SELFTEST_DIR)/chains_swapped.txt
	@if cmp -s $(VIEW_CHECKS_CHAINS) $(VIEW_SELFTEST_DIR)/chains_swapped.txt; then \
	  echo "views-chains-selftest: FAIL the swap did not apply"; exit 1; fi
	cd $(VIEW_CHECKS_ROOT) && VIEWS_DB=$(VIEW_CHECKS_DB) VIEWS_CHAINS=$(VIEW_SELFTEST_DIR)/chains_swapped.txt \
	  VIEWS_OUT=$(VIEW_SELFTEST_DIR)/dbf_scan_chains.txt $(VIEW_CHECKS_OPENROAD) flow/views_chains.tcl \
	  > $(VIEW_SELFTEST_DIR)/views_chains.log 2>&1 || true
	grep '^views_chains: \(wrote\|FAIL\)' $(VIEW_SELFTEST_DIR)/views_chains.log
	grep -q '^views_chains: FAIL chain 2 flop 100 is ' $(VIEW_SELFTEST_DIR)/views_chains.log
	! grep -q '^views_chains: wrote' $(VIEW_SELFTEST_DIR)/views_chains.log
	test ! -e $(VIEW_SELFTEST_DIR)/dbf_scan_chains.txt
	@echo "views-chains-selftest: the swapped chain list FAILs as it should"

# The abstract with whole-die obstructions on M1 to M6, as release 1.0's was written, must FAIL, and
# the same copy with its openings cut again must PASS.
VIEW_PIN_COVERED = $(VIEW_SELFTEST_DIR)/dbf_covered.lef
VIEW_PIN_OPENED = $(VIEW_SELFTEST_DIR)/dbf_opened.lef
views-pin-access-selftest: | $(VIEW_SELFTEST_DIR)
	rm -f $(VIEW_PIN_COVERED) $(VIEW_PIN_OPENED) $(VIEW_SELFTEST_DIR)/views_pin_access_*.log
	cd $(VIEW_CHECKS_ROOT) && $(PYTHON) flow/views_lef_openings.py --whole $(VIEW_CHECKS_LEF) $(VIEW_PIN_COVERED)
	cd $(VIEW_CHECKS_ROOT) && $(PYTHON) flow/views_lef_openings.py $(VIEW_PIN_COVERED) $(VIEW_PIN_OPENED)
	cd $(VIEW_CHECKS_ROOT) && $(call view_pin_access,$(VIEW_PIN_COVERED)) \
	  > $(VIEW_SELFTEST_DIR)/views_pin_access_covered.log 2>&1 || true
	cd $(VIEW_CHECKS_ROOT) && $(call view_pin_access,$(VIEW_PIN_OPENED)) \
	  > $(VIEW_SELFTEST_DIR)/views_pin_access_opened.log 2>&1 || true
	grep '^views_pin_access: \(FAIL\|PASS\)' $(VIEW_SELFTEST_DIR)/views_pin_access_*.log
	grep -q '^views_pin_access: FAIL .*DRT-0073.* No access point for u_dbf/' \
	  $(VIEW_SELFTEST_DIR)/views_pin_access_covered.log
	! grep -q '^views_pin_access: PASS' $(VIEW_SELFTEST_DIR)/views_pin_access_covered.log
	grep -q '^views_pin_access: PASS' $(VIEW_SELFTEST_DIR)/views_pin_access_opened.log
	@echo "views-pin-access-selftest: the covered abstract FAILs and the opened one PASSes as they should"
