# Formal proof that the refresh sweep's first pick after a reset sees exactly one eligible row

FIRST_PICK_DIR := build/checks/first_pick
FIRST_PICK_SBY := tests/formal/first_pick.sby
FIRST_PICK_CPUS ?= 3-6
FIRST_PICK_PROOFS := base final_lp
FIRST_PICK_NEGATIVES := false_base false_lp paired_rows

# The base proof stands for these revisions while their copies of the proved modules equal rtl/'s.
# Their package differs in TERMS, which reaches only the boxed enumerator, so that line is left out.
FIRST_PICK_SHARED := final final_m1 final_m2 fast
FIRST_PICK_MODULES := pcu_clock_gate pcu_slice_state pcu_refresh_sweep pcu_slice

.PHONY: first-pick-proof first-pick-proof-negative first-pick-sources

first-pick-sources: final-src final-m1-src final-m2-src fast-src final-lp-src
	@for revision in $(FIRST_PICK_SHARED); do \
	  for module in $(FIRST_PICK_MODULES); do \
	    copy=build/$$revision/src/rtl/$$module.sv; \
	    cmp -s rtl/$$module.sv $$copy \
	      || { echo "first_pick: FAIL $$copy differs from rtl/, so the base proof does not cover $$revision"; exit 1; }; \
	  done; \
	  cmp -s <(grep -v 'parameter int TERMS ' rtl/pcu_pkg.sv) \
	    <(grep -v 'parameter int TERMS ' build/$$revision/src/rtl/pcu_pkg.sv) \
	    || { echo "first_pick: FAIL $$revision's package differs from rtl/'s beyond TERMS"; exit 1; }; \
	done
	@echo "first_pick: final, final_m1, final_m2 and fast use rtl/'s state, sweep, clock gate and slice"

# Paired-row mutant: each bump, book and commit decode ignores the row's lowest bit.
$(FIRST_PICK_DIR)/paired_rows.sv: rtl/pcu_slice_state.sv
	@mkdir -p $(dir $@)
	@sed -e "s/change_row == 6'(row)/change_row[5:1] == 5'(row \/ 2)/" $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" = 3 \
	  || { echo "first_pick: the paired-row edit no longer matches rtl/pcu_slice_state.sv"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# $(call first_pick_run,TASK,EXPECTED)
# A proof must end PASS by k-induction. A negative must end FAIL with a trace against first_pick_count.
define first_pick_run
	rm -rf $(FIRST_PICK_DIR)/$(1); \
	start=$$(date +%s); \
	taskset -c $(FIRST_PICK_CPUS) sby -f -d $(FIRST_PICK_DIR)/$(1) $(FIRST_PICK_SBY) $(1) \
	  > $(FIRST_PICK_DIR)/$(1).log 2>&1 || true; \
	seconds=$$(( $$(date +%s) - start )); \
	result=$$(cut -d' ' -f1 $(FIRST_PICK_DIR)/$(1)/status 2>/dev/null || true); \
	echo "first_pick: $(1) ended $${result:-without a status} after $$seconds s"; \
	if [ "$(2)" = PASS ]; then \
	  [ "$$result" = PASS ] && grep -q 'summary: successful proof by k-induction' $(FIRST_PICK_DIR)/$(1).log \
	    || { tail -n 20 $(FIRST_PICK_DIR)/$(1).log; failed="$$failed $(1)"; }; \
	else \
	  [ "$$result" = FAIL ] && grep -q 'failed assertion .*first_pick_count' $(FIRST_PICK_DIR)/$(1).log \
	    && grep -h 'failed assertion' $(FIRST_PICK_DIR)/$(1).log \
	    && ls $(FIRST_PICK_DIR)/$(1)/engine_0/trace.vcd \
	    || { tail -n 20 $(FIRST_PICK_DIR)/$(1).log; failed="$$failed $(1)"; }; \
	fi
endef

first-pick-proof: first-pick-sources
	@mkdir -p $(FIRST_PICK_DIR)
	@failed=""; \
	$(foreach task,$(FIRST_PICK_PROOFS),$(call first_pick_run,$(task),PASS);) \
	if [ -n "$$failed" ]; then echo "first_pick: FAIL, not proved:$$failed"; exit 1; fi; \
	echo "first_pick: PASS, proved on $(FIRST_PICK_PROOFS)"

first-pick-proof-negative: final-lp-src $(FIRST_PICK_DIR)/paired_rows.sv
	@failed=""; \
	$(foreach task,$(FIRST_PICK_NEGATIVES),$(call first_pick_run,$(task),FAIL);) \
	if [ -n "$$failed" ]; then echo "first_pick: FAIL, no counterexample from:$$failed"; exit 1; fi; \
	echo "first_pick: PASS, counterexamples found for $(FIRST_PICK_NEGATIVES)"
