# HAND-OFF
# Each revision's views are taken from the build folders that its sign-off
# configurations name, and must be the files those runs judged. Both
# revisions are tried before the target fails.
HANDOFF_REVISIONS ?= a0 b0
HANDOFF_ROOT ?= $(BUILD_ROOT)/handoff
HANDOFF_THREADS ?= 2

.PHONY: handoff
handoff:
	@failed=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	    OPENROAD="$(OPENROAD)" python3 scripts/handoff.py $$revision --build-root $(BUILD_ROOT) \
	        --handoff-root $(HANDOFF_ROOT) --threads $(HANDOFF_THREADS) || failed=$$((failed + 1)); \
	done; \
	echo "handoff: $$failed of $(words $(HANDOFF_REVISIONS)) revisions failed"; \
	test $$failed -eq 0
