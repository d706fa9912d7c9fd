SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# Extra words for every sign-off run of make signoff, such as --record
# (writes the figures to runs/signoff.csv) or --release.
SIGNOFF_FLAGS ?=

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

# BUILD FINGERPRINT
# The machine, the tools and the hash of every stage's output, so that two
# builds of one commit can be compared stage by stage
# (scripts/compare_builds.sh).
.PHONY: fingerprint
fingerprint:
	@scripts/build_fingerprint.sh $(BUILD_ROOT) $(BUILD_ROOT)/fingerprint.txt

# SIGN-OFF
# Each configuration has a target of its own that waits only for its own
# database, so that under make -j the partitions' runs go on while the top
# is built. A top's run waits for its partitions' runs, since its levels
# check reads them from the folders given here. A run's verdict goes into
# a status file and never stops make, so that every step runs before the
# count. The own checks, the B0 dry run and the B0 count follow.
SIGNOFF_LEVELS := rrt_slice rrt_nack rrt_top rrt_slice_b0 rrt_nack_b0 rrt_top_b0

SIGNOFF_NEEDS_rrt_slice := slice-final
SIGNOFF_NEEDS_rrt_nack := nack-final
SIGNOFF_NEEDS_rrt_top := top-final signoff-rrt_slice signoff-rrt_nack
SIGNOFF_NEEDS_rrt_slice_b0 := b0-slice
SIGNOFF_NEEDS_rrt_nack_b0 := b0-nack
SIGNOFF_NEEDS_rrt_top_b0 := b0-top signoff-rrt_slice_b0 signoff-rrt_nack_b0

define signoff_rules
.PHONY: signoff-$(1)
signoff-$(1): $(SIGNOFF_NEEDS_$(1))
	@mkdir -p $(BUILD_ROOT)/signoff; \
	log=$(BUILD_ROOT)/signoff/$(1).log; \
	echo "=== signoff $(1), log in $$$$log"; \
	$(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD_ROOT)/signoff/$(1) > $$$$log 2>&1; \
	tail -n 1 $$$$log | tee $(BUILD_ROOT)/signoff/$(1).status
endef

$(foreach design,$(SIGNOFF_LEVELS),$(eval $(call signoff_rules,$(design))))

signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS))
	@failed=0; \
	for design in $(SIGNOFF_LEVELS); do \
	    echo "=== $$design: $$(cat $(BUILD_ROOT)/signoff/$$design.status)"; \
	    grep -q '^SIGNOFF PASS' $(BUILD_ROOT)/signoff/$$design.status || failed=$$((failed + 1)); \
	done; \
	echo "=== own checks"; \
	$(MAKE) --no-print-directory own-checks || failed=$$((failed + 1)); \
	echo "=== b0 dry run"; \
	$(MAKE) --no-print-directory b0-dry-run || failed=$$((failed + 1)); \
	echo "=== b0 count"; \
	$(MAKE) --no-print-directory b0-count || failed=$$((failed + 1)); \
	echo "=== b0 flat timing"; \
	$(MAKE) --no-print-directory flat-timing-b0 || failed=$$((failed + 1)); \
	echo "=== b0 slew misses"; \
	$(MAKE) --no-print-directory b0-slew-misses || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory fingerprint; \
	echo "signoff: $$failed of $(words $(SIGNOFF_LEVELS) own-checks b0-dry-run b0-count flat-timing-b0 b0-slew-misses) steps failed"; \
	test $$failed -eq 0
