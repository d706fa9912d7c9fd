# OWN CHECKS
# Checks that the sign-off command does not make. Each target runs every
# level, mode or corner before it fails, and a check that cannot run fails.
.PHONY: scan-shift xcheck flat-timing targets own-checks

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECK_LEVELS ?= slice nack top
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_DIR := build/flat_timing
TARGETS_DIR := build/check_targets

scan-shift:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	    python3 scripts/scan_shift.py $$level || failed=$$((failed + 1)); \
	done; \
	echo "scan-shift: $$failed of $(words $(CHECK_LEVELS)) levels failed"; \
	test $$failed -eq 0

xcheck:
	@scripts/xcheck_reset.sh

# A SPEF line naming an object that the netlist lacks only warns in sta
# (1648, 1650), so the log is searched for those warnings.
flat-timing:
	@mkdir -p $(FLAT_DIR); \
	failed=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	        MODE=$$mode CORNER=$$corner REPORT_DIR=$(FLAT_DIR) \
	            sta -threads 4 -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; \
	        status=$$?; \
	        grep -E '^(FAIL|func|shift|u_|Error)' $$log; \
	        mismatches=$$(grep -cE '^Warning 16(48|50)' $$log); \
	        if [ $$mismatches -gt 0 ]; then echo "FAIL: $$mismatches SPEF objects not in the netlist, see $$log"; fi; \
	        if [ $$status -ne 0 ] || [ $$mismatches -gt 0 ] || ! tail -n 1 $$log | grep -q ': PASS$$'; then \
	            echo "flat-timing $$mode $$corner: FAIL, see $$log"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	echo "flat-timing: $$failed of $(words $(FLAT_MODES)) x $(words $(FLAT_CORNERS)) runs failed"; \
	test $$failed -eq 0

targets:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	    mkdir -p $(TARGETS_DIR)/$$level; \
	    log=$(TARGETS_DIR)/$$level/check_targets.log; \
	    env LEVEL=$$level BUILD_DIR=build/rrt_$$level BUILD_ROOT=build OUTPUT_DIR=$(TARGETS_DIR)/$$level \
	        openroad -no_init -exit scripts/check_targets.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -vE '^(\[|OpenROAD|Features|This program|Components|Core sizing)' $$log; \
	    if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -q ', 0 failed$$'; then \
	        echo "targets $$level: FAIL, see $$log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "targets: $$failed of $(words $(CHECK_LEVELS)) levels failed"; \
	test $$failed -eq 0

own-checks:
	@failed=0; \
	for check in scan-shift xcheck flat-timing targets; do \
	    echo "=== $$check"; \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || { failed=$$((failed + 1)); echo "=== $$check: FAIL"; }; \
	done; \
	echo "own-checks: $$failed of 4 failed"; \
	test $$failed -eq 0
