# Reset and scan checks, included from the top Makefile and run from the repository root

VERIFY_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
VERIFY_BUILD ?= build/checks-verify
PYTHON ?= python3

VARIANT ?= eco4
NETLIST ?= build/flow/results/asap7/dbf/$(VARIANT)/6_final.v
# Chain list after the clock tree, where the flow reorders the chains by leaf clock buffer
CHAINS ?= build/flow/results/asap7/dbf/base/scan_chains_cts.txt

# Stitched netlist of the clock tree stage, for trials before the final netlist exists
CTS_ODB ?= build/flow/results/asap7/dbf/base/4_cts.odb
CTS_NETLIST := $(VERIFY_BUILD)/4_cts.v

.PHONY: reset-x reset-x-gates reset-x-selftest scan-flush scan-flush-selftest \
	scan-flush-selftest-swap scan-flush-selftest-length cts-netlist

# Four-state reset
reset-x:
	$(PYTHON) $(VERIFY_DIR)/reset_x.py --work $(VERIFY_BUILD)/reset_x

reset-x-gates:
	$(PYTHON) $(VERIFY_DIR)/reset_x.py --netlist $(NETLIST) --work $(VERIFY_BUILD)/reset_x_gates

# The output queue count loses its reset, so out_tvalid must turn unknown after the release.
reset-x-selftest:
	rm -rf $(VERIFY_BUILD)/reset_x_selftest
	mkdir -p $(VERIFY_BUILD)/reset_x_selftest
	cp -r rtl $(VERIFY_BUILD)/reset_x_selftest/
	sed -i "/^ *count <= '0;$$/d" $(VERIFY_BUILD)/reset_x_selftest/rtl/axis_output.sv
	@if cmp -s rtl/axis_output.sv $(VERIFY_BUILD)/reset_x_selftest/rtl/axis_output.sv; then \
	  echo "reset-x-selftest: FAIL the mutation did not apply"; exit 1; fi
	@$(PYTHON) $(VERIFY_DIR)/reset_x.py --rtl-root $(VERIFY_BUILD)/reset_x_selftest \
	  --work $(VERIFY_BUILD)/reset_x_selftest/work > $(VERIFY_BUILD)/reset_x_selftest/result.log 2>&1; \
	  cat $(VERIFY_BUILD)/reset_x_selftest/result.log; \
	  if tail -n 1 $(VERIFY_BUILD)/reset_x_selftest/result.log | grep -q '^reset_x: FAIL .*out_tvalid=x'; then \
	    echo "reset-x-selftest: PASS"; \
	  else echo "reset-x-selftest: FAIL the mutated RTL was not caught"; exit 1; fi

# Scan shift
scan-flush:
	$(PYTHON) $(VERIFY_DIR)/scan_flush.py --netlist $(NETLIST) --chains $(CHAINS) --work $(VERIFY_BUILD)/scan_flush

scan-flush-selftest: scan-flush-selftest-swap scan-flush-selftest-length
	@echo "scan-flush-selftest: PASS"

# The SI pins of flop 100 of chain 2 and flop 500 of chain 7 are exchanged in a copy of the netlist.
scan-flush-selftest-swap:
	mkdir -p $(VERIFY_BUILD)/scan_flush_selftest
	$(PYTHON) $(VERIFY_DIR)/scan_flush.py --netlist $(NETLIST) --chains $(CHAINS) \
	  --swap 2:100 7:500 --write-netlist $(VERIFY_BUILD)/scan_flush_selftest/swapped.v
	@$(PYTHON) $(VERIFY_DIR)/scan_flush.py --netlist $(VERIFY_BUILD)/scan_flush_selftest/swapped.v \
	  --chains $(CHAINS) --work $(VERIFY_BUILD)/scan_flush_selftest/swap > $(VERIFY_BUILD)/scan_flush_selftest/swap.log 2>&1; \
	  cat $(VERIFY_BUILD)/scan_flush_selftest/swap.log; \
	  if tail -n 1 $(VERIFY_BUILD)/scan_flush_selftest/swap.log | grep -q '^scan_flush: FAIL chain 2 delay .*chain 7 delay '; then \
	    echo "scan-flush-selftest-swap: PASS"; \
	  else echo "scan-flush-selftest-swap: FAIL the swapped chains were not caught"; exit 1; fi

# The chain list claims one flop less for chain 5 than it holds.
scan-flush-selftest-length:
	mkdir -p $(VERIFY_BUILD)/scan_flush_selftest
	awk '$$1 == "chain" && $$2 == 5 { $$4 = $$4 - 1 } { print }' $(CHAINS) > $(VERIFY_BUILD)/scan_flush_selftest/chains_short.txt
	@$(PYTHON) $(VERIFY_DIR)/scan_flush.py --netlist $(NETLIST) --chains $(VERIFY_BUILD)/scan_flush_selftest/chains_short.txt \
	  --work $(VERIFY_BUILD)/scan_flush_selftest/length > $(VERIFY_BUILD)/scan_flush_selftest/length.log 2>&1; \
	  cat $(VERIFY_BUILD)/scan_flush_selftest/length.log; \
	  if tail -n 1 $(VERIFY_BUILD)/scan_flush_selftest/length.log | grep -q '^scan_flush: FAIL chain 5 delay '; then \
	    echo "scan-flush-selftest-length: PASS"; \
	  else echo "scan-flush-selftest-length: FAIL the wrong length was not caught"; exit 1; fi

# Physical-only cells have no logic and are left out, as in the final netlist.
cts-netlist: $(CTS_NETLIST)

$(CTS_NETLIST): $(CTS_ODB)
	mkdir -p $(VERIFY_BUILD)
	printf '%s\n' 'read_db $(CTS_ODB)' \
	  'write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $(VERIFY_BUILD)/write_netlist.tcl
	openroad -exit -no_init $(VERIFY_BUILD)/write_netlist.tcl > $(VERIFY_BUILD)/write_netlist.log 2>&1 || \
	  { cat $(VERIFY_BUILD)/write_netlist.log; exit 1; }

# Memory checks derated as their delays are, from the constraints alone (no layout needed)
DERATE_BUILD := $(VERIFY_BUILD)/memory_derate
DERATE_STA = sta -exit -no_init -no_splash

.PHONY: memory-derate memory-derate-selftest

memory-derate:
	mkdir -p $(DERATE_BUILD)
	for corner in SS FF; do \
	  MEMORY_DERATE_CORNER=$$corner MEMORY_DERATE_WORK=$(DERATE_BUILD) FLOW_HOME=$(FLOW_HOME) $(DERATE_STA) \
	    $(VERIFY_DIR)/memory_derate.tcl > $(DERATE_BUILD)/$$corner.log 2>&1; \
	  tail -n 1 $(DERATE_BUILD)/$$corner.log; \
	  tail -n 1 $(DERATE_BUILD)/$$corner.log | grep -q '^memory_derate: PASS' || exit 1; \
	done

# Without the -cell_check lines the checks stay at 50 ps, which must fail at both corners.
memory-derate-selftest:
	mkdir -p $(DERATE_BUILD)/selftest
	grep -v -- '-cell_check' constraints/boundary.sdc > $(DERATE_BUILD)/selftest/boundary.sdc
	@if cmp -s constraints/boundary.sdc $(DERATE_BUILD)/selftest/boundary.sdc; then \
	  echo "memory-derate-selftest: FAIL the mutation did not apply"; exit 1; fi
	for corner in SS FF; do \
	  FLOW_HOME=$(FLOW_HOME) MEMORY_DERATE_CORNER=$$corner MEMORY_DERATE_SDC=$(DERATE_BUILD)/selftest/boundary.sdc \
	    MEMORY_DERATE_WORK=$(DERATE_BUILD)/selftest $(DERATE_STA) $(VERIFY_DIR)/memory_derate.tcl \
	    > $(DERATE_BUILD)/selftest/$$corner.log 2>&1; \
	  tail -n 1 $(DERATE_BUILD)/selftest/$$corner.log; \
	  tail -n 1 $(DERATE_BUILD)/selftest/$$corner.log | grep -q '^memory_derate: FAIL' || \
	    { echo "memory-derate-selftest: FAIL the underated checks were not caught at $$corner"; exit 1; }; \
	done
	@echo "memory-derate-selftest: PASS"
