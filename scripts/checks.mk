# Project checks beside sign-off

CHECK_DIR ?= build/checks
CHECK_CPUS ?= 3-6
CHECK_THREADS ?= 4
CHECK_PIN := taskset -c $(CHECK_CPUS)

# Inputs. The placed levels serve until the final netlists are named here.
CHECK_SLICE_NETLIST ?= $(SLICE_DIR)/3_place.v
CHECK_TOP_NETLIST ?= $(TOP_DIR)/3_place.v
CHECK_SLICE_DEF ?= $(SLICE_DIR)/3_place.def
CHECK_TOP_DEF ?= $(TOP_DIR)/3_place.def
CHECK_SLICE_LEF ?= $(SLICE_DIR)/pcu_slice.lef

# Extracted parasitics, with CORNER standing for SS or FF (sign-off leaves them in
# build/signoff/NAME/parasitics/CORNER.spef). Without them flat timing estimates
# the wires from the placed DEFs, with ideal clocks.
CHECK_SLICE_SPEF ?=
CHECK_TOP_SPEF ?=
FLAT_SOURCE := $(if $(CHECK_TOP_SPEF),final,placed)
ifneq ($(if $(CHECK_SLICE_SPEF),final,placed),$(FLAT_SOURCE))
$(error CHECK_SLICE_SPEF and CHECK_TOP_SPEF must be given together)
endif

SIGNOFF_DIR := build/signoff
CHECK_SLICE_REPORT ?= $(SIGNOFF_DIR)/pcu_slice/report.json
CHECK_TOP_REPORT ?= $(SIGNOFF_DIR)/katydid_pcu/report.json

# The revision's sources: the final revision's checks read the patched copy
CHECK_TOP_RTL ?= $(TOP_RTL)
CHECK_PACKAGE ?= rtl/pcu_pkg.sv

# Floorplan checks whose logs give the utilization, by level
CHECK_SLICE_FLOORPLAN ?= check-floorplan-slice
CHECK_SLICE_FLOORPLAN_LOG ?= $(PNR_DIR)/logs/check_floorplan_pcu_slice.log
CHECK_TOP_FLOORPLAN ?= check-floorplan-top
CHECK_TOP_FLOORPLAN_LOG ?= $(PNR_DIR)/logs/check_floorplan_katydid_pcu.log

# The top's constraints for flat timing, by mode (the fast speed grade has its own)
CHECK_TOP_FUNC_SDC ?= constraints/katydid_pcu.func.sdc
CHECK_TOP_SHIFT_SDC ?= constraints/katydid_pcu.shift.sdc

# RVT masters that a revision's plan allows (a regular expression); empty leaves RVT unjudged
CHECK_ALLOW_RVT ?=
CHECK_LEVEL_DEFS := pcu_slice=$(CHECK_SLICE_DEF) katydid_pcu=$(CHECK_TOP_DEF)

.PHONY: own-checks scan-shift-slice scan-shift-top reset-x-rtl reset-x-netlist flat-timing check-targets

# Every check runs, so that one failure does not hide the next.
OWN_CHECKS ?= scan-shift-slice scan-shift-top reset-x-rtl reset-x-netlist flat-timing check-targets

own-checks:
	@failures=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failures="$$failures $$check"; \
	done; \
	if [ -n "$$failures" ]; then echo "own checks failed:$$failures"; exit 1; fi; \
	echo "own checks: all passed"

# Kit cell models
# The kit models its cells in RVT alone. The flavours share their functions, so
# the LVT and SLVT models are copies under their own names, each with the kit's
# guarded primitives.
KIT_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_FILES := $(addprefix $(KIT_CELL_DIR)/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
CHECK_CELLS := $(foreach vt,R L SL,$(CHECK_DIR)/cells/asap7_$(vt).v) $(CHECK_DIR)/cells/physical.v
MACRO_MODELS := $(wildcard tb/macros/*.sv)

$(CHECK_DIR)/cells/asap7_%.v: $(KIT_CELL_FILES)
	@mkdir -p $(dir $@)
	@cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Fill, decap and tap cells of the final netlists carry no logic and have no model, so each
# gets an empty module, listed from the kit's cell LEFs.
KIT_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(CHECK_DIR)/cells/physical.v: $(KIT_CELL_LEFS)
	@mkdir -p $(dir $@)
	@grep -h '^MACRO \(DECAP\|FILLER\|TAPCELL\)' $^ | awk '{print "module " $$2 " ();\nendmodule"}' > $@
	@test -s $@ || { echo "no physical cells found in the kit's LEFs"; rm -f $@; exit 1; }

# Judge a simulation by its exit and its summary line
# $(call judge,LOG,PREFIX)
define judge
	grep -h '^$(2): .*FAIL\|^$(2): PASS' $(1) || tail -n 20 $(1); \
	if [ $$status -ne 0 ]; then echo "$(2): simulator exit $$status"; exit 1; fi; \
	grep -q '^$(2): PASS' $(1) || { echo "$(2): no result in $(1)"; exit 1; }
endef

# Scan shift: chains traced in the netlist, then shifted in the simulator
# $(call shift_run,NAME,TOP_MODULE,NETLISTS,DEFINES)
define shift_run
	@rm -rf $(CHECK_DIR)/$(1) && mkdir -p $(CHECK_DIR)/$(1)
	@echo "scan shift: $(2) from $(3)"
	@python3 scripts/scan_chains.py $(2) $(3) -o $(CHECK_DIR)/$(1)/chains.svh > $(CHECK_DIR)/$(1)/chains.log 2>&1 \
	  || { cat $(CHECK_DIR)/$(1)/chains.log; exit 1; }
	@grep -h '^chains:' $(CHECK_DIR)/$(1)/chains.log
	@printf '%s\n' $(CHECK_PACKAGE) $(CHECK_CELLS) $(MACRO_MODELS) $(3) tb/scan_shift_tb.sv > $(CHECK_DIR)/$(1)/files.f
	@status=0; \
	$(CHECK_PIN) $(call simulate,$(CHECK_DIR)/$(1)/sim.log,$(CHECK_DIR)/$(1)/files.f,scan_shift_tb,$(4),$(CHECK_DIR)/$(1),gates) \
	  || status=$$?; \
	$(call judge,$(CHECK_DIR)/$(1)/sim.log,scan_shift)
endef

scan-shift-slice: $(CHECK_CELLS)
	$(call shift_run,scan_slice,pcu_slice,$(CHECK_SLICE_NETLIST),)

scan-shift-top: $(CHECK_CELLS)
	$(call shift_run,scan_top,katydid_pcu,$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST),SCAN_TOP)

# Unknowns after reset, on the RTL and on the netlists
# $(call reset_run,NAME,FILES,GATE_LEVEL)
define reset_run
	@rm -rf $(CHECK_DIR)/$(1) && mkdir -p $(CHECK_DIR)/$(1)
	@for file in $(2); do test -f $$file || { echo "reset_x: $$file is missing"; exit 1; }; done
	@printf '%s\n' $(2) tb/reset_x_tb.sv > $(CHECK_DIR)/$(1)/files.f
	@status=0; \
	$(CHECK_PIN) $(call simulate,$(CHECK_DIR)/$(1)/sim.log,$(CHECK_DIR)/$(1)/files.f,reset_x_tb,,,$(3)) || status=$$?; \
	$(call judge,$(CHECK_DIR)/$(1)/sim.log,reset_x)
endef

reset-x-rtl: $(CHECK_CELLS)
	$(if $(CHECK_TOP_RTL),,$(error designs/katydid_pcu.json gives no RTL files))
	@echo "reset unknowns: RTL of katydid_pcu from $(firstword $(CHECK_TOP_RTL))"
	$(call reset_run,reset_rtl,$(CHECK_TOP_RTL) $(CHECK_CELLS) $(MACRO_MODELS),)

reset-x-netlist: $(CHECK_CELLS)
	@echo "reset unknowns: $(CHECK_TOP_NETLIST) with $(CHECK_SLICE_NETLIST)"
	$(call reset_run,reset_netlist,$(CHECK_PACKAGE) $(CHECK_CELLS) $(MACRO_MODELS) $(CHECK_SLICE_NETLIST) \
	  $(CHECK_TOP_NETLIST),gates)

# Flat timing: setup at SS and hold at FF, in both modes, one session each
flat-timing: PNR_THREADS = $(CHECK_THREADS)
flat-timing:
	@rm -rf $(CHECK_DIR)/flat && mkdir -p $(CHECK_DIR)/flat
	@if [ $(FLAT_SOURCE) = placed ]; then \
	  for entry in $(CHECK_LEVEL_DEFS); do \
	    level=$${entry%%=*}; \
	    LEVEL=$$level PLACED_DEF=$${entry#*=} SPEF_OUT=$(CHECK_DIR)/flat/$$level.placed.spef \
	      SDC=constraints/$$level.func.sdc SLICE_LEF=$(CHECK_SLICE_LEF) FLOW_HOME=$(FLOW_HOME) \
	      $(CHECK_PIN) $(PNR_RUN) scripts/placed_parasitics.tcl > $(CHECK_DIR)/flat/$$level.spef.log 2>&1 \
	      || { tail -n 10 $(CHECK_DIR)/flat/$$level.spef.log; echo "flat_timing: no parasitics for $$level"; exit 1; }; \
	  done; \
	fi
	@failed=0; \
	for run in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${run%%:*}; corner=$${run#*:}; \
	  if [ $(FLAT_SOURCE) = placed ]; then \
	    slice_spef=$(CHECK_DIR)/flat/pcu_slice.placed.spef; top_spef=$(CHECK_DIR)/flat/katydid_pcu.placed.spef; \
	  else \
	    slice_spef=$$(echo '$(CHECK_SLICE_SPEF)' | sed "s/CORNER/$$corner/g"); \
	    top_spef=$$(echo '$(CHECK_TOP_SPEF)' | sed "s/CORNER/$$corner/g"); \
	  fi; \
	  log=$(CHECK_DIR)/flat/$${mode}_$$corner.log; \
	  if [ $$mode = func ]; then sdc=$(CHECK_TOP_FUNC_SDC); else sdc=$(CHECK_TOP_SHIFT_SDC); fi; \
	  FLAT_SDC=$$sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SOURCE=$(FLAT_SOURCE) FLAT_REPORT=$(CHECK_DIR)/flat/$${mode}_$$corner.rpt \
	    SLICE_NETLIST=$(CHECK_SLICE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) SLICE_SPEF=$$slice_spef TOP_SPEF=$$top_spef \
	    FLOW_HOME=$(FLOW_HOME) timeout 1800 $(CHECK_PIN) $(PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1 \
	    || failed=$$((failed + 1)); \
	  grep -h '^flat_timing:' $$log || { tail -n 5 $$log; echo "flat_timing: $$mode $$corner gave no result"; \
	    failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0

# Utilization, from the floorplan check of the placed levels, and the other targets
check-targets:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_SLICE_FLOORPLAN_LOG) $(CHECK_TOP_FLOORPLAN_LOG)
	@$(MAKE) --no-print-directory $(CHECK_SLICE_FLOORPLAN) $(CHECK_TOP_FLOORPLAN) > $(CHECK_DIR)/floorplan.log 2>&1 || true
	@python3 scripts/check_targets.py \
	  --floorplan-log pcu_slice $(CHECK_SLICE_FLOORPLAN_LOG) \
	  --floorplan-log katydid_pcu $(CHECK_TOP_FLOORPLAN_LOG) $(if $(CHECK_ALLOW_RVT),--allow-rvt '$(CHECK_ALLOW_RVT)') \
	  --slice-netlist $(CHECK_SLICE_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
	  --top-def $(CHECK_TOP_DEF) --slice-lef $(CHECK_SLICE_LEF) \
	  --slice-report $(CHECK_SLICE_REPORT) --top-report $(CHECK_TOP_REPORT)

# Bump feed points: the committed fragment against a fresh run of its generator
BUMP_SOURCES ?= signoff/katydid_pcu.bumps.toml
BUMP_DIR := $(CHECK_DIR)/bumps

.PHONY: bump-sources-check bump-sources-changed

bump-sources-check:
	@mkdir -p $(BUMP_DIR)
	@python3 scripts/bump_sources.py -o $(BUMP_DIR)/generated.toml
	@status=0; diff -u $(BUMP_SOURCES) $(BUMP_DIR)/generated.toml > $(BUMP_DIR)/sources.diff || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  head -n 20 $(BUMP_DIR)/sources.diff; \
	  echo "bump_sources: $(BUMP_SOURCES) differs from the generator's output"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  cat $(BUMP_DIR)/sources.diff; echo "bump_sources: cannot compare $(BUMP_SOURCES)"; exit 1; \
	fi
	@echo "bump_sources: $(BUMP_SOURCES) matches the generator"

# The check must refuse a fragment with one feed point moved by hand. It passes
# only when the check fails on the difference itself, not on a crash.
bump-sources-changed:
	@mkdir -p $(BUMP_DIR)
	@sed '0,/, 14.0\]/s//, 15.0]/' $(BUMP_SOURCES) > $(BUMP_DIR)/changed.toml
	@! cmp -s $(BUMP_SOURCES) $(BUMP_DIR)/changed.toml || { echo "bump_sources: the changed copy equals the fragment"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory bump-sources-check BUMP_SOURCES=$(BUMP_DIR)/changed.toml > $(BUMP_DIR)/changed.log 2>&1 || status=$$?; \
	cat $(BUMP_DIR)/changed.log; \
	if [ $$status -eq 0 ]; then echo "bump_sources: the check passed a changed fragment"; exit 1; fi; \
	grep -q 'differs from the generator' $(BUMP_DIR)/changed.log || { echo "bump_sources: the check failed for another reason"; exit 1; }; \
	echo "bump_sources: the check refused the changed fragment, as it should"
