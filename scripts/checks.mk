# OWN CHECKS
# Checks that the sign-off command does not make. Each target runs every
# level, mode or corner before it fails, and a check that cannot run fails.
.PHONY: scan-shift xcheck flat-timing flat-timing-b0 targets floorplans b0-dry-run b0-count b0-slew-misses own-checks

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECK_LEVELS ?= slice nack top
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_DIR := build/flat_timing
TARGETS_DIR := build/check_targets
B0_BUILD_ROOT ?= build
B0_DIR ?= build/b0_dry_run
B0_BUDGET_PCT ?= 3
B0_COUNT_DIR ?= build/b0_count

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

# The same on the B0 databases, with the B0 constraints and the parasitics
# and records of the B0 sign-off runs.
FLAT_B0_DIR := build/b0/flat_timing
flat-timing-b0:
	@mkdir -p $(FLAT_B0_DIR); \
	failed=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        log=$(FLAT_B0_DIR)/$${mode}_$$corner.log; \
	        FLAT_REVISION=b0 BUILD_ROOT=build/b0 SIGNOFF_OUT=build/signoff MODE=$$mode CORNER=$$corner REPORT_DIR=$(FLAT_B0_DIR) \
	            sta -threads 4 -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; \
	        status=$$?; \
	        grep -E '^(FAIL|func|shift|u_|Error)' $$log; \
	        mismatches=$$(grep -cE '^Warning 16(48|50)' $$log); \
	        if [ $$mismatches -gt 0 ]; then echo "FAIL: $$mismatches SPEF objects not in the netlist, see $$log"; fi; \
	        if [ $$status -ne 0 ] || [ $$mismatches -gt 0 ] || ! tail -n 1 $$log | grep -q ': PASS$$'; then \
	            echo "flat-timing-b0 $$mode $$corner: FAIL, see $$log"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	echo "flat-timing-b0: $$failed of $(words $(FLAT_MODES)) x $(words $(FLAT_CORNERS)) runs failed"; \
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

# Each level's placed database against its floorplan and scan targets.
floorplans:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$level-check CHECK_STAGE=place || failed=$$((failed + 1)); \
	done; \
	echo "floorplans: $$failed of $(words $(CHECK_LEVELS)) levels failed"; \
	test $$failed -eq 0

# B0 DRY RUN
# The B0 repair of each mode runs in a session of its own on the routed A0
# database. Instances changed in either mode are added up, so one changed
# in both counts twice, and the sum is held to the ECO budget.
b0-dry-run:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	    output=$(B0_DIR)/$$level; \
	    mkdir -p $$output; \
	    status=0; \
	    for mode in func shift; do \
	        log=$$output/$$mode.log; \
	        env LEVEL=$$level MODE=$$mode BUILD_DIR=$(B0_BUILD_ROOT)/rrt_$$level BUILD_ROOT=$(B0_BUILD_ROOT) OUTPUT_DIR=$$output \
	            openroad -no_init -exit scripts/b0_dry_run.tcl > $$log 2>&1 || status=1; \
	        grep -E '^(b0-dry-run|FLOW ERROR|Error)' $$log || echo "b0-dry-run rrt_$$level $$mode: no result, see $$log"; \
	        test -f $$output/$$mode/counts.txt || status=1; \
	    done; \
	    if [ $$status -ne 0 ]; then \
	        echo "b0-dry-run rrt_$$level: FAIL, see $$output"; \
	        failed=$$((failed + 1)); \
	        continue; \
	    fi; \
	    cat $$output/func/counts.txt $$output/shift/counts.txt | awk -v level=rrt_$$level -v budget=$(B0_BUDGET_PCT) ' \
	        NF != 14 { bad = 1 } \
	        NR == 1 { instances = $$2; transitions = $$14 } \
	        $$2 != instances { bad = 1 } \
	        { added += $$4; removed += $$6; resized += $$8; hold += $$10; setup += $$12 } \
	        END { \
	            if (bad || NR != 2 || instances <= 0) { print "b0-dry-run " level ": FAIL, unreadable counts"; exit 1 } \
	            share = 100 * (added + removed + resized) / instances; \
	            verdict = share <= budget ? "PASS" : "FAIL"; \
	            printf "b0-dry-run %s: %d instances, %d added, %d removed, %d resized, %.2f%% of %s%% budget: %s", \
	                level, instances, added, removed, resized, share, budget, verdict; \
	            printf " (left after repair: %d transition violations, %d failing hold and %d failing setup endpoints)\n", \
	                transitions, hold, setup; \
	            exit (verdict != "PASS") }' \
	        || failed=$$((failed + 1)); \
	done; \
	echo "b0-dry-run: $$failed of $(words $(CHECK_LEVELS)) levels failed"; \
	test $$failed -eq 0

# B0 ECO COUNT
# Each level's B0 final database against its start, the copy of the A0
# final database.
b0-count:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	    output=$(B0_COUNT_DIR)/$$level; \
	    mkdir -p $$output; \
	    log=$$output/b0_count.log; \
	    env DESIGN=rrt_$$level START=$(B0_ROOT)/rrt_$$level/a0.odb FINAL=$(B0_ROOT)/rrt_$$level/final.odb \
	        BUDGET_PCT=$(B0_BUDGET_PCT) OUTPUT_DIR=$$output \
	        openroad -no_init -exit scripts/b0_count.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(b0-count|Error)' $$log || echo "b0-count rrt_$$level: no result, see $$log"; \
	    if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -q ': PASS$$'; then \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "b0-count: $$failed of $(words $(CHECK_LEVELS)) levels failed"; \
	test $$failed -eq 0

# B0 TOP'S SLEW MISSES
# The pending row of the B0 top's slew can only name whole items, so the
# pins over the limit in sign-off's extraction at SS are held, in each
# mode, to the pins that the row names.
B0_SLEW_LISTED ?= eco/rrt_top_b0_slew_misses.txt
B0_SLEW_DIR ?= build/b0/slew_misses
b0-slew-misses:
	@mkdir -p $(B0_SLEW_DIR); \
	failed=0; \
	for mode in $(FLAT_MODES); do \
	    log=$(B0_SLEW_DIR)/$$mode.log; \
	    env LEVEL=top MODE=$$mode BUILD_DIR=$(B0_ROOT)/rrt_top BUILD_ROOT=$(B0_ROOT) \
	        SDC_FILE=constraints/rrt_top_$${mode}_b0.sdc SPEF=build/signoff/rrt_top_b0/parasitics/SS.spef \
	        LISTED=$(B0_SLEW_LISTED) openroad -no_init -exit scripts/slew_misses.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(slew-misses|FLOW ERROR|Error)|ps \((not listed|clock pin)\)|listed but' $$log || echo "slew-misses rrt_top $$mode: no result, see $$log"; \
	    if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -q ': PASS$$'; then failed=$$((failed + 1)); fi; \
	done; \
	echo "b0-slew-misses: $$failed of $(words $(FLAT_MODES)) modes failed"; \
	test $$failed -eq 0

own-checks:
	@failed=0; \
	for check in scan-shift xcheck flat-timing targets floorplans; do \
	    echo "=== $$check"; \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || { failed=$$((failed + 1)); echo "=== $$check: FAIL"; }; \
	done; \
	echo "own-checks: $$failed of 5 failed"; \
	test $$failed -eq 0
