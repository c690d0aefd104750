# Top testbench runs with late-resolving synchronizers, outside sign-off

LATE_SYNC_DIR := build/checks/late_sync
LATE_SYNC_NEGATIVE_DIR := build/checks/late_sync_negative
LATE_SYNC_CPUS ?= 0-5
LATE_SYNC_JOBS ?= 6

# The runs go side by side on their own cores. Each records its exit status, so that every run goes ahead.
# $(call late_sync_runs,DIR)
define late_sync_runs
	@taskset -c $(LATE_SYNC_CPUS) $(MAKE) --no-print-directory -k -j $(LATE_SYNC_JOBS) \
	  -f tools/tools.mk -f $(1)/runs.mk late-sync-runs
endef

.PHONY: late-sync late-sync-negative

late-sync: final-src final-m1-src final-m2-src base-m1-src fast-src final-lp-src final-designs
	@rm -rf $(LATE_SYNC_DIR)
	@python3 scripts/late_sync.py plan $(LATE_SYNC_DIR)
	$(call late_sync_runs,$(LATE_SYNC_DIR))
	@python3 scripts/late_sync.py summary $(LATE_SYNC_DIR) > /dev/null \
	  || { grep 'DIFFERS\|^late-sync' $(LATE_SYNC_DIR)/summary.txt; exit 1; }
	@tail -n 1 $(LATE_SYNC_DIR)/summary.txt

# Two runs that the check must refuse: with the model on and its chance at 0 no synchronizer resolves
# late; with the core reset synchronizer late on every change and the pins taken as timed, the bench
# must fail on the reset edge. The summary passes only when both came out so.
late-sync-negative: final-m2-src final-designs
	@rm -rf $(LATE_SYNC_NEGATIVE_DIR)
	@python3 scripts/late_sync.py plan --negative $(LATE_SYNC_NEGATIVE_DIR)
	$(call late_sync_runs,$(LATE_SYNC_NEGATIVE_DIR))
	@grep -h 'LATE SYNC FAIL\|late_sync: total\|BENCH FAIL' $(LATE_SYNC_NEGATIVE_DIR)/runs/*.log | cut -c1-160
	@python3 scripts/late_sync.py summary $(LATE_SYNC_NEGATIVE_DIR) > /dev/null \
	  && grep -q ' no late event ' $(LATE_SYNC_NEGATIVE_DIR)/summary.txt \
	  && grep -q ' reset edge ' $(LATE_SYNC_NEGATIVE_DIR)/summary.txt \
	  || { cat $(LATE_SYNC_NEGATIVE_DIR)/summary.txt; \
	       echo "late-sync-negative: the check passed a run that it must refuse"; exit 1; }
	@echo "late-sync-negative: the check refused a run without late events and a late reset edge taken as exact, as it must"
