SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: all help model-test bench mutants early ci

all: place

include flow/flow.mk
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
# Every step runs and is counted; the last line is a plain pass/fail count.
CI_STEPS := model-test bench ci-flow early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step: pass"; \
	    else failed=$$((failed + 1)); echo "=== $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
