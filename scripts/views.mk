# Check of the hand-off views, for scripts/checks.mk.

.PHONY: check-views
check-views:
	@echo "FAIL views: check not written yet"; exit 1
