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

late-sync: final-src final-m1-src final-m2-src fast-src final-lp-src final-designs
	@rm -rf $(LATE_SYNC_DIR)
	@python3 scripts/late_sync.py plan $(LATE_SYNC_DIR)
	$(call late_sync_runs,$(LATE_SYNC_DIR))
	@python3 scripts/late_sync.py summary $(LATE_SYNC_DIR) > /dev/null \
	  || { grep 'DIFFERS\|^late-sync' $(LATE_SYNC_DIR)/summary.txt; exit 1; }
	@tail -n 1 $(LATE_SYNC_DIR)/summary.txt

# With the model on and its chance at 0, no synchronizer resolves late, and the check must refuse the run.
late-sync-negative: final-m2-src final-designs
	@rm -rf $(LATE_SYNC_NEGATIVE_DIR)
	@python3 scripts/late_sync.py plan --negative $(LATE_SYNC_NEGATIVE_DIR)
	$(call late_sync_runs,$(LATE_SYNC_NEGATIVE_DIR))
	@status=0; python3 scripts/late_sync.py summary $(LATE_SYNC_NEGATIVE_DIR) > /dev/null || status=$$?; \
	grep -h 'LATE SYNC FAIL\|late_sync: total' $(LATE_SYNC_NEGATIVE_DIR)/runs/*.log; \
	grep 'no late event' $(LATE_SYNC_NEGATIVE_DIR)/summary.txt; \
	test $$status -eq 1 && grep -q ' no late event ' $(LATE_SYNC_NEGATIVE_DIR)/summary.txt \
	  || { echo "late-sync-negative: the check passed a run in which no synchronizer resolved late"; exit 1; }
	@echo "late-sync-negative: the check refused a run without late events, as it must"
