SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: all model-test bench mutants early function layout ci signoff

all: place

include flow/flow.mk
include flow/backend.mk
include model/murphi/model.mk
include scripts/checks.mk
include scripts/handoff.mk
include eco/b0.mk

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

# BUMPS
# The top's bump feed points follow its power grid. The generated file is
# committed, because sign-off reads it.
.PHONY: top-bumps
top-bumps: top-pdn
	$(call flow_env,top) STAGE=pdn OUTPUT=signoff/rrt_top_bumps.toml $(OPENROAD) scripts/bump_sources.tcl

# SIGN-OFF
# Every level is rebuilt to GDS, A0 and then B0, then the command runs whole
# on each level and the project's own checks follow. Every step runs
# before the count. The B0 top's levels check reads the B0 partition runs
# from the folders given here.
SIGNOFF_LEVELS := rrt_slice rrt_nack rrt_top rrt_slice_b0 rrt_nack_b0 rrt_top_b0

signoff: final b0
	@mkdir -p $(BUILD_ROOT)/signoff; \
	failed=0; \
	for design in $(SIGNOFF_LEVELS); do \
	    log=$(BUILD_ROOT)/signoff/$$design.log; \
	    echo "=== signoff $$design, log in $$log"; \
	    $(SIGNOFF) run signoff/$$design.toml -j $(SIGNOFF_JOBS) --out $(BUILD_ROOT)/signoff/$$design > $$log 2>&1; \
	    tail -n 1 $$log; \
	    tail -n 1 $$log | grep -q '^SIGNOFF PASS' || failed=$$((failed + 1)); \
	done; \
	echo "=== own checks"; \
	$(MAKE) --no-print-directory own-checks || failed=$$((failed + 1)); \
	echo "=== b0 dry run"; \
	$(MAKE) --no-print-directory b0-dry-run || failed=$$((failed + 1)); \
	echo "=== b0 count"; \
	$(MAKE) --no-print-directory b0-count || failed=$$((failed + 1)); \
	echo "signoff: $$failed of $(words $(SIGNOFF_LEVELS) own-checks b0-dry-run b0-count) steps failed"; \
	test $$failed -eq 0
