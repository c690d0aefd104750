# Hold repair cells of the routed final_m1, fast and final_lp levels, by the class of path they delay.
# final_lp's levels must hold at most half of final_m1's (the final_m2 slices and top that release 1.3
# counted): 905 delay cells in a slice and 527 at the top.

# No target depends on a layout, so that none is rebuilt here; a missing one fails the run.

HOLD_DIR := build/checks/hold_cells
HOLD_CPUS ?= 4-6
HOLD_THREADS ?= 3
HOLD_LEVELS ?= hold-cells-final-m1-slice hold-cells-final-m1-top hold-cells-fast-slice hold-cells-fast-top \
  hold-cells-final-lp-slice hold-cells-final-lp-top
HOLD_MAX_final_lp_pcu_slice := 905
HOLD_MAX_final_lp_katydid_pcu := 527

.PHONY: hold-cells hold-cells-negative $(HOLD_LEVELS)
hold-cells hold-cells-negative $(HOLD_LEVELS): PNR_THREADS = $(HOLD_THREADS)

# The fast slice shifts under the base's shift SDC, as in its sign-off configuration.
hold_func_sdc = constraints/$(2)$(if $(filter fast,$(1)),.fast).func.sdc
hold_shift_sdc = $(or $(wildcard constraints/$(2)$(if $(filter fast,$(1)),.fast).shift.sdc),constraints/$(2).shift.sdc)

# $(call hold_level,REVISION,LEVEL)
define hold_level
	@mkdir -p $(HOLD_DIR)
	@rm -f $(addprefix $(HOLD_DIR)/$(1)_$(2).,txt func.cells shift.cells)
	@for file in $(addprefix build/$(1)/$(2)/6_final.,odb spef v) \
	  $(if $(filter katydid_pcu,$(2)),$(addprefix build/$(1)/pcu_slice/pcu_slice.,lef ff.lib)); do \
	  test -f $$file || { echo "hold_cells: FAIL $(1)_$(2): $$file is missing"; exit 1; }; \
	done
	@for mode in func shift; do \
	  if [ $$mode = func ]; then sdc=$(call hold_func_sdc,$(1),$(2)); else sdc=$(call hold_shift_sdc,$(1),$(2)); fi; \
	  HOLD_LEVEL=$(2) HOLD_SDC=$$sdc HOLD_DB=build/$(1)/$(2)/6_final.odb HOLD_SPEF=build/$(1)/$(2)/6_final.spef \
	    HOLD_OUT=$(HOLD_DIR)/$(1)_$(2).$$mode.cells SLICE_DIR=build/$(1)/pcu_slice THREADS=$(HOLD_THREADS) \
	    FLOW_HOME=$(FLOW_HOME) taskset -c $(HOLD_CPUS) $(PNR_RUN) scripts/hold_cells.tcl \
	    > $(HOLD_DIR)/$(1)_$(2).$$mode.log 2>&1 \
	    || { echo "hold_cells: FAIL $(1)_$(2): the $$mode session stopped"; tail -n 5 $(HOLD_DIR)/$(1)_$(2).$$mode.log; \
	         exit 1; }; \
	done
	@python3 scripts/hold_cells.py tally --name $(1)_$(2) --netlist build/$(1)/$(2)/6_final.v \
	  --func $(HOLD_DIR)/$(1)_$(2).func.cells --shift $(HOLD_DIR)/$(1)_$(2).shift.cells \
	  --func-sdc $(call hold_func_sdc,$(1),$(2)) --shift-sdc $(call hold_shift_sdc,$(1),$(2)) \
	  --out $(HOLD_DIR)/$(1)_$(2).txt $(if $(HOLD_MAX_$(1)_$(2)),--max $(HOLD_MAX_$(1)_$(2)))
endef

hold-cells-final-m1-slice:
	$(call hold_level,final_m1,pcu_slice)

hold-cells-final-m1-top:
	$(call hold_level,final_m1,katydid_pcu)

hold-cells-fast-slice:
	$(call hold_level,fast,pcu_slice)

hold-cells-fast-top:
	$(call hold_level,fast,katydid_pcu)

hold-cells-final-lp-slice:
	$(call hold_level,final_lp,pcu_slice)

hold-cells-final-lp-top:
	$(call hold_level,final_lp,katydid_pcu)

# Every level runs, so that one failure does not hide the next. The table reads only the reports
# of this run, in the order of the levels.
HOLD_REPORTS := $(foreach revision,final_m1 fast final_lp,$(foreach level,pcu_slice katydid_pcu,$(HOLD_DIR)/$(revision)_$(level).txt))

hold-cells:
	@rm -f $(HOLD_REPORTS) $(HOLD_DIR)/table.txt
	@failed=""; \
	for level in $(HOLD_LEVELS); do \
	  $(MAKE) --no-print-directory $$level || failed="$$failed $$level"; \
	done; \
	reports=""; \
	for report in $(HOLD_REPORTS); do \
	  if [ -f $$report ]; then reports="$$reports $$report"; fi; \
	done; \
	if [ -n "$$reports" ]; then \
	  python3 scripts/hold_cells.py table $$reports > $(HOLD_DIR)/table.txt || failed="$$failed table"; \
	  cat $(HOLD_DIR)/table.txt; \
	fi; \
	if [ -n "$$failed" ]; then echo "hold-cells: failed:$$failed"; exit 1; fi

# The count check must refuse a netlist with one more delay cell than the lists, a list with one
# cell renamed, a list with a cut line, a missing list, and the final_m1 slice held to final_lp's
# target. Its inputs are the final_m1 slice's lists of hold-cells.
HOLD_NEGATIVE_DIR := $(HOLD_DIR)/negative
HOLD_BASE := $(HOLD_DIR)/final_m1_pcu_slice

# $(call hold_refused,CASE,NETLIST,FUNC_LIST,EXPECTED)
define hold_refused
	@status=0; \
	python3 scripts/hold_cells.py tally --name $(1) --netlist $(2) --func $(3) --shift $(HOLD_BASE).shift.cells \
	  --out $(HOLD_NEGATIVE_DIR)/$(1).txt > $(HOLD_NEGATIVE_DIR)/$(1).log 2>&1 || status=$$?; \
	cat $(HOLD_NEGATIVE_DIR)/$(1).log; \
	test $$status -eq 1 && grep -q '^hold_cells: FAIL $(1): .*$(4)' $(HOLD_NEGATIVE_DIR)/$(1).log \
	  || { echo "hold-cells-negative: $(1) was not refused for the expected reason"; exit 1; }
endef

hold-cells-negative:
	@test -f $(HOLD_BASE).func.cells && test -f $(HOLD_BASE).shift.cells \
	  || { echo "hold-cells-negative: run make hold-cells first"; exit 1; }
	@mkdir -p $(HOLD_NEGATIVE_DIR)
	@awk '!done && /^ *HB[1-4]xp67_ASAP7_75t_[A-Z]+ / { print; print " " $$1 " hold_extra (.A(), .Y());"; done = 1; next } \
	  { print }' build/final_m1/pcu_slice/6_final.v > $(HOLD_NEGATIVE_DIR)/extra_cell.v
	$(call hold_refused,extra_cell,$(HOLD_NEGATIVE_DIR)/extra_cell.v,$(HOLD_BASE).func.cells,add up to [0-9]*$(comma) the netlist holds)
	@awk '!done && !/^#/ { $$1 = $$1 "_renamed"; done = 1 } { print }' $(HOLD_BASE).func.cells \
	  > $(HOLD_NEGATIVE_DIR)/renamed_cell.cells
	$(call hold_refused,renamed_cell,build/final_m1/pcu_slice/6_final.v,$(HOLD_NEGATIVE_DIR)/renamed_cell.cells,1 missing)
	@awk '!done && !/^#/ { NF = NF - 1; done = 1 } { print }' $(HOLD_BASE).func.cells > $(HOLD_NEGATIVE_DIR)/cut_line.cells
	$(call hold_refused,cut_line,build/final_m1/pcu_slice/6_final.v,$(HOLD_NEGATIVE_DIR)/cut_line.cells,cannot parse)
	$(call hold_refused,missing_list,build/final_m1/pcu_slice/6_final.v,$(HOLD_NEGATIVE_DIR)/none.cells,No such file)
	@status=0; \
	python3 scripts/hold_cells.py tally --name over_target --netlist build/final_m1/pcu_slice/6_final.v \
	  --func $(HOLD_BASE).func.cells --shift $(HOLD_BASE).shift.cells --max $(HOLD_MAX_final_lp_pcu_slice) \
	  --out $(HOLD_NEGATIVE_DIR)/over_target.txt > $(HOLD_NEGATIVE_DIR)/over_target.log 2>&1 || status=$$?; \
	cat $(HOLD_NEGATIVE_DIR)/over_target.log; \
	test $$status -eq 1 && grep -q '^hold_cells: FAIL over_target: .*over the target of $(HOLD_MAX_final_lp_pcu_slice)' \
	  $(HOLD_NEGATIVE_DIR)/over_target.log || { echo "hold-cells-negative: over_target was not refused"; exit 1; }
	@echo "hold-cells-negative: the count check refused all five inputs, as it should"
