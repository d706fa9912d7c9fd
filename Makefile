SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: all model-test bench mutants early function layout ci

all: place

include flow/flow.mk
include flow/backend.mk
include model/murphi/model.mk
include scripts/checks.mk

# FUNCTION
model-test:
	python3 -m pytest -q -p no:cacheprovider model

bench:
	$(SIGNOFF) run signoff/rrt_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/rrt_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# CONSTRAINTS BEFORE ROUTING
early: slice-global-place nack-synth top-synth
	$(SIGNOFF) run signoff/rrt_slice.toml --early $(BUILD_slice)/global_place.odb -j $(SIGNOFF_JOBS) --out $(BUILD_ROOT)/signoff/early_slice
	$(SIGNOFF) run signoff/rrt_nack.toml --early $(BUILD_nack)/synth.v -j $(SIGNOFF_JOBS) --out $(BUILD_ROOT)/signoff/early_nack
	$(SIGNOFF) run signoff/rrt_top.toml -D views=none --early $(BUILD_top)/synth.v -j $(SIGNOFF_JOBS) --out $(BUILD_ROOT)/signoff/early_top

# CI
# The function checks and the layout checks run side by side; each step is
# counted, and the last line is a plain pass/fail count.
function:
	$(SIGNOFF) run signoff/rrt_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

layout: ci-flow
	$(MAKE) --no-print-directory early SIGNOFF_JOBS=4

ci:
	@mkdir -p build/ci; rm -f build/ci/*.status; \
	( $(MAKE) --no-print-directory function > build/ci/function.log 2>&1; echo $$? > build/ci/function.status ) & \
	( $(MAKE) --no-print-directory model-test > build/ci/model-test.log 2>&1; echo $$? > build/ci/model-test.status; \
	  $(MAKE) --no-print-directory layout > build/ci/layout.log 2>&1; echo $$? > build/ci/layout.status ) & \
	wait; \
	passed=0; failed=0; \
	for step in model-test function layout; do \
	    echo "=== $$step"; tail -n 25 build/ci/$$step.log; \
	    if [ "$$(cat build/ci/$$step.status 2>/dev/null)" = "0" ]; then passed=$$((passed + 1)); echo "=== $$step: pass"; \
	    else failed=$$((failed + 1)); echo "=== $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
