# Equivalence of every revision's routed netlists with their RTL, included by the Makefile

EQ_DIR := build/eq
EQ_ROUTED_RUNS := base/pcu_slice base/katydid_pcu final/pcu_slice final/katydid_pcu final_m1/pcu_slice \
  final_m1/katydid_pcu fast/pcu_slice fast/katydid_pcu final_m2/pcu_slice final_m2/katydid_pcu final_lp/pcu_slice \
  final_lp/katydid_pcu base_m1/pcu_slice base_m1/katydid_pcu

# RTL of a revision and level, from its design description
eq_description = designs/$(2)$(if $(filter base,$(1)),,_$(1)).json
eq_rtl = $(filter rtl/% build/%,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
  $(call eq_description,$(1),$(2)) 2>/dev/null))

# Routed netlists. final_m2 keeps final_m1's slices, so its slice proof takes final_m1's netlist
# against the final_m2 RTL, and base_m1 keeps the base's.
eq_netlist = build/$(if $(filter base,$(1)),,$(1)/)$(2)/6_final.v
EQ_NETLIST_final_m2_pcu_slice := build/final_m1/pcu_slice/6_final.v
EQ_NETLIST_base_m1_pcu_slice := build/pcu_slice/6_final.v

# Synthesis stages as hints. The final, final_m1 and final_m2 tops all descend from the base top's
# netlist, and the checker follows one ladder of stages only.
eq_stages = build/$(if $(filter base,$(1)),,$(1)/)$(2)/synth/stages
EQ_STAGES_final_katydid_pcu := $(call eq_stages,base,katydid_pcu)
EQ_STAGES_final_m1_katydid_pcu := $(call eq_stages,base,katydid_pcu)
EQ_STAGES_final_m2_katydid_pcu := $(call eq_stages,base,katydid_pcu)
EQ_STAGES_final_m2_pcu_slice := $(call eq_stages,final_m1,pcu_slice)
EQ_STAGES_base_m1_pcu_slice := $(call eq_stages,base,pcu_slice)

# The top sees the slice as a black box at its pins, and the SRAMs as macros from their Liberty.
EQ_CLOCKS_pcu_slice := clk_core
EQ_CLOCKS_katydid_pcu := clk_core clk_tod
EQ_BOXES_katydid_pcu := pcu_slice

# Content stamps. Hints only guide the search and are never believed, so they are not hashed.
EQ_SETTING_FILES := scripts/equiv.mk tools/tools.mk tools/strip_ports.py tools/equiv_report.py
EQ_SETTINGS = $(SYNTH_VERSION) $(EQUIV_VERSION) $(EQUIV_LIBERTY) $(EQUIV_WALL_S)

# $(call eq_routed_rule,REVISION,LEVEL)
define eq_routed_rule
EQ_NETLIST_$(1)_$(2) ?= $(call eq_netlist,$(1),$(2))
EQ_STAGES_$(1)_$(2) ?= $(call eq_stages,$(1),$(2))
EQ_RTL_$(1)_$(2) := $(call eq_rtl,$(1),$(2))
EQ_INPUTS_$(1)_$(2) = $$(EQ_NETLIST_$(1)_$(2)) $$(EQ_RTL_$(1)_$(2)) $$(EQ_SETTING_FILES)

.PHONY: eq-routed-$(1)-$(2)
eq-routed-$(1)-$(2): $(EQ_DIR)/$(1)/$(2).pass
	@echo "eq-routed-$(1)-$(2): $$(EQ_NETLIST_$(1)_$(2)) proved, work folder $(EQ_DIR)/$(1)/$(2)"

# Netlists and RTL copies are read where they lie and never remade from here, because their rules
# would rebuild layouts.
$(EQ_DIR)/$(1)/$(2).inputs: FORCE
	$$(if $$(EQ_RTL_$(1)_$(2)),,$$(error $(call eq_description,$(1),$(2)) gives no RTL files))
	@for file in $$(EQ_NETLIST_$(1)_$(2)) $$(EQ_RTL_$(1)_$(2)); do \
	  test -f $$$$file || { echo "eq-routed-$(1)-$(2): $$$$file is missing"; rm -f $$@; exit 1; }; \
	done
	@for stages in $$(EQ_STAGES_$(1)_$(2)); do \
	  test -d $$$$stages || { echo "eq-routed-$(1)-$(2): $$$$stages is missing"; rm -f $$@; exit 1; }; \
	done
	$$(call stamp,$$@,$$(EQ_INPUTS_$(1)_$(2)),$$(EQ_SETTINGS) $$(EQ_CLOCKS_$(2)) $$(EQ_BOXES_$(2)))

$(EQ_DIR)/$(1)/$(2).pass: $(EQ_DIR)/$(1)/$(2).inputs
	@rm -f $$@
	$$(call prove_routed,$(2),$(EQ_DIR)/$(1)/$(2),$$(EQ_NETLIST_$(1)_$(2)),$$(EQ_RTL_$(1)_$(2)),$$(EQ_CLOCKS_$(2)),$$(EQ_STAGES_$(1)_$(2)),$$(EQ_BOXES_$(2)))
	@cp $$< $$@
endef

$(foreach run,$(EQ_ROUTED_RUNS),$(eval $(call eq_routed_rule,$(patsubst %/,%,$(dir $(run))),$(notdir $(run)))))

# Every proof runs, so that one failure does not hide the next.
.PHONY: eq-routed eq-routed-table
eq-routed:
	@failed=""; \
	for run in $(EQ_ROUTED_RUNS); do \
	  target=eq-routed-$${run/\//-}; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	$(EQUIV_REPORT) --table $(addprefix $(EQ_DIR)/,$(EQ_ROUTED_RUNS)) || true; \
	if [ -n "$$failed" ]; then echo "eq-routed: failed:$$failed"; exit 1; fi; \
	echo "eq-routed: every routed netlist proved"

eq-routed-table:
	@$(EQUIV_REPORT) --table $(addprefix $(EQ_DIR)/,$(EQ_ROUTED_RUNS))

# The proof must fail on the base slice with one gate of the enumerator's sum stage swapped for
# another kind, and fail as a difference, not as a refused or undecided run.
EQ_BROKEN_DIR := $(EQ_DIR)/broken
EQ_BROKEN_POINT ?= u_enumerator.s3_sum[5]

.PHONY: eq-routed-broken
eq-routed-broken: $(EQ_DIR)/base/pcu_slice.pass
	@mkdir -p $(EQ_BROKEN_DIR)
	@python3 scripts/swap_gate.py --register '$(EQ_BROKEN_POINT)' $(EQ_NETLIST_base_pcu_slice) \
	  > $(EQ_BROKEN_DIR)/pcu_slice.v
	@test "$$(diff $(EQ_NETLIST_base_pcu_slice) $(EQ_BROKEN_DIR)/pcu_slice.v | grep -c '^>')" = 1 \
	  || { echo "eq-routed-broken: the copy must differ from the proved netlist in one line"; exit 1; }
	$(call prove_difference,pcu_slice,$(EQ_BROKEN_DIR)/pcu_slice,$(EQ_BROKEN_DIR)/pcu_slice.v,$(EQ_RTL_base_pcu_slice),$(EQ_CLOCKS_pcu_slice),$(EQ_STAGES_base_pcu_slice))
	@echo "eq-routed-broken: the proof refused the netlist with a swapped gate, as it should"
