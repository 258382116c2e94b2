# dbf: top-level targets; the physical flow lives in flow/Makefile

PYTHON ?= python3
SIGNOFF ?= signoff
NUM_CORES ?= 4

.PHONY: test model-test cases function flow-ci early targets place layout views signoff own-checks selftests clean

# The test command of the README and of CI
test: model-test function reset-x memory-derate flow-ci early targets
	@echo "test: 7 passed, 0 failed"

model-test:
	$(PYTHON) model/test_model.py

# Generated bench inputs and expected outputs
cases:
	$(PYTHON) tests/gen_cases.py

function:
	$(SIGNOFF) run signoff/dbf.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Synthesis through global placement, with the constraint and supply checks
flow-ci:
	$(MAKE) -C flow place check NUM_CORES=$(NUM_CORES)

early:
	$(SIGNOFF) run signoff/dbf.toml --early build/flow/results/asap7/dbf/base/3_3_place_gp.odb

targets:
	$(MAKE) -C flow check-targets

place:
	$(MAKE) -C flow place-full NUM_CORES=$(NUM_CORES)

# Clock tree, routing, fill and GDS of the base layout, then four ECO rounds on it at sign-off's
# own parasitics (variants eco to eco4); sign-off and the own checks read eco4.
layout:
	$(MAKE) -C flow eco NUM_CORES=$(NUM_CORES)

# Hand-off views of the signed-off layout in build/views (flow/views.mk); `make views-update`
# copies the abstract and the timing models to views/, where sign-off holds them equal.
views: layout
	$(MAKE) -j3 view-files

# Everything from a clean checkout: layout, views, the full sign-off with its figures recorded
# in runs/signoff.csv, then the project's own checks of what sign-off does not measure. The own
# checks run whatever the verdict, and the target fails if the sign-off command or any of them
# failed.
signoff: views
	status=0; \
	$(SIGNOFF) run signoff/dbf.toml -j $(NUM_CORES) --record || status=1; \
	$(MAKE) -k own-checks CLOCK_SPEF_DIR=build/signoff/dbf/parasitics || status=1; \
	exit $$status

own-checks: reset-x reset-x-gates memory-derate scan-flush layout-checks views-checks

# Each own check on a broken input, where it must fail
selftests: reset-x-selftest memory-derate-selftest scan-flush-selftest layout-selftests views-selftests

clean:
	$(MAKE) -C flow clean

include checks/verify.mk checks/layout.mk flow/views.mk checks/views.mk
