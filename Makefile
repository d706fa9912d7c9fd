SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: all help model-test bench mutants early ci

all: place

include flow/flow.mk
include model/murphi/model.mk

# FUNCTION
model-test:
	python3 -m pytest -q -p no:cacheprovider model

bench:
	$(SIGNOFF) run signoff/rrt_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/rrt_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# CONSTRAINTS BEFORE ROUTING
early: slice-global-place nack-synth top-synth
	$(SIGNOFF) run signoff/rrt_slice.toml --early build/rrt_slice/global_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early_slice
	$(SIGNOFF) run signoff/rrt_nack.toml --early build/rrt_nack/synth.v -j $(SIGNOFF_JOBS) --out build/signoff/early_nack
	$(SIGNOFF) run signoff/rrt_top.toml --early build/rrt_top/synth.v -j $(SIGNOFF_JOBS) --out build/signoff/early_top
