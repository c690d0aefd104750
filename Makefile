# Katydid-PCU: synthesis, equivalence, sign-off runs and CI for the slice partition and the top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

include tools/tools.mk

# RTL lists come from the design descriptions, without the behavioral macro models under tb/.
design_rtl = $(filter rtl/%,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(1).json 2>/dev/null))

SLICE_RTL := $(call design_rtl,pcu_slice)
TOP_RTL := $(call design_rtl,katydid_pcu)

SLICE_DIR := build/pcu_slice
TOP_DIR := build/katydid_pcu
SLICE_NETLIST := $(SLICE_DIR)/synth.v
TOP_NETLIST := $(TOP_DIR)/synth.v
SLICE_SDC := constraints/pcu_slice.func.sdc
TOP_SDC := constraints/katydid_pcu.func.sdc

# Placement results of flow/pnr.mk
SLICE_PLACED_DEF := $(SLICE_DIR)/3_place.def
SLICE_PLACED_NETLIST := $(SLICE_DIR)/3_place.v
TOP_PLACED_DEF := $(TOP_DIR)/3_place.def

# Content stamps
# A stage reruns when the hash of its inputs changes, not when a checkout touches their dates.
# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(strip $(3))'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call content_rule,TARGET,INPUT_FILES,SETTINGS): TARGET depends on TARGET.inputs, the hash of its
# inputs' content and its settings, which is rewritten only when that hash changes. A stage whose
# recipe fails removes the stamp, so that the next run makes it again.
define content_rule
$(1): $(1).inputs
$(1).inputs: $(2) FORCE
	$$(call stamp,$$@,$(2),$(3))
endef

-include flow/pnr.mk
-include scripts/checks.mk
-include eco/eco.mk
-include flow/final.mk
-include flow/final_m1.mk
-include flow/final_m2.mk
-include flow/base_m1.mk
-include flow/fast.mk
-include flow/final_lp.mk
-include flow/handoff.mk
-include scripts/hold_cells.mk
-include scripts/equiv.mk
-include scripts/clock_trees.mk
-include scripts/first_pick.mk
-include scripts/late_sync.mk
-include scripts/layout_hashes.mk

.PHONY: synth synth-slice synth-top eq-slice eq-placed early early-slice early-top
.PHONY: bench bench-slice bench-top model ci signoff FORCE
.NOTPARALLEL: bench early

SYNTH_SETTINGS = $(SYNTH_VERSION) $(SYNTH_VT) $(SYNTH_LIBERTY)

# Synthesis
synth: synth-slice synth-top

synth-slice: $(SLICE_NETLIST)

synth-top: $(TOP_NETLIST)

$(SLICE_DIR)/synth.inputs: FORCE
	$(if $(SLICE_RTL),,$(error designs/pcu_slice.json gives no RTL files))
	$(call stamp,$@,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl,$(SYNTH_SETTINGS))

$(SLICE_NETLIST): $(SLICE_DIR)/synth.inputs
	@rm -f $@
	$(call synthesize,pcu_slice,$(SLICE_DIR)/synth,$@,$(SLICE_RTL),$(SLICE_SDC),,rst_core_n)

# The top sees the slice as a black box, so its netlist does not wait for the slice's.
$(TOP_DIR)/synth.inputs: FORCE
	$(if $(TOP_RTL),,$(error designs/katydid_pcu.json gives no RTL files))
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(SYNTH_SETTINGS))

$(TOP_NETLIST): $(TOP_DIR)/synth.inputs
	@rm -f $@
	$(call synthesize,katydid_pcu,$(TOP_DIR)/synth,$@,$(TOP_RTL),$(TOP_SDC),pcu_slice,rst_core_n rst_tod_n)

# Equivalence of the slice's newest netlist with its RTL
EQ_NETLIST ?= $(or $(firstword $(shell ls -t $(SLICE_PLACED_NETLIST) $(SLICE_NETLIST) 2>/dev/null)),$(SLICE_NETLIST))

# The synthesized netlist is a prerequisite too, because its stages guide the proof.
eq-slice: $(EQ_NETLIST) $(SLICE_NETLIST)
	@{ sha256sum $(EQ_NETLIST) $(SLICE_RTL) tools/tools.mk tools/strip_ports.py; \
	   echo '$(SYNTH_VERSION) $(EQUIV_VERSION)'; } | sha256sum > $(SLICE_DIR)/eq.inputs
	@if cmp -s $(SLICE_DIR)/eq.inputs $(SLICE_DIR)/eq.pass; then \
	  echo "equivalence: $(EQ_NETLIST) already proved"; exit 0; fi; \
	rm -f $(SLICE_DIR)/eq.pass; \
	$(MAKE) --no-print-directory EQ_NETLIST=$(EQ_NETLIST) $(SLICE_DIR)/eq.run
	@mv $(SLICE_DIR)/eq.inputs $(SLICE_DIR)/eq.pass

.PHONY: $(SLICE_DIR)/eq.run
$(SLICE_DIR)/eq.run:
	$(call prove,pcu_slice,$(SLICE_DIR)/eq,$(EQ_NETLIST),$(SLICE_RTL),clk_core,$(SLICE_DIR)/synth/stages)

# CI proves the placed netlist, and fails if placement left none.
eq-placed:
	@test -f $(SLICE_PLACED_NETLIST) || { echo "eq-placed: $(SLICE_PLACED_NETLIST) is missing"; exit 1; }
	@$(MAKE) --no-print-directory eq-slice EQ_NETLIST=$(SLICE_PLACED_NETLIST)

# Early sign-off: constraints and taps, on the placed DEF where it is newer than the netlist
# $(call early_run,LEVEL,NETLIST,PLACED_DEF)
define early_run
	@input=$(2); \
	if [ -f $(3) ] && [ $(3) -nt $(2) ]; then input=$(3); fi; \
	echo "signoff run signoff/$(1).toml --early $$input"; \
	signoff run signoff/$(1).toml --early $$input
endef

early: early-slice early-top

early-slice: $(SLICE_NETLIST)
	$(call early_run,pcu_slice,$(SLICE_NETLIST),$(SLICE_PLACED_DEF))

early-top: $(TOP_NETLIST)
	$(call early_run,katydid_pcu,$(TOP_NETLIST),$(TOP_PLACED_DEF))

# Testbench, design descriptions and the lock
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench: bench-slice bench-top

bench-slice:
	signoff run signoff/pcu_slice.toml --only $(BENCH_CHECKS)

bench-top:
	signoff run signoff/katydid_pcu.toml --only $(BENCH_CHECKS)

# Protocol models
model:
	$(MAKE) -C model run

# Every step runs, so that one failure does not hide the next.
# CI places the slice, the main partition. The top is placed on the routed slice's views, so its
# placement and floorplan check run in make signoff.
CI_STEPS ?= bench-slice bench-slice-final-m2 bench-top-final-m2 bench-top-base-m1 bench-top-fast bench-top-final-lp \
  tod-reset-final-m1-fails synth-slice place-slice eq-placed synth-top early-slice early-top check-floorplan-slice \
  check-floorplan-changed-outline pin-table-off-edge bump-sources-check bump-sources-changed \
  first-pick-proof first-pick-proof-negative late-sync-negative

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step FINAL_BENCH_CHECKS=lock,design,bench,coverage; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Full rebuild and sign-off of every level of the six revisions: the base slice to GDS and its
# views, the base top on them, the final revision's slice in the base's floorplan with its spares and
# the top's ECO, final_m1's metal fix on the final slice and its top, final_m2's metal fix on that top,
# the fast speed grade and the final_lp power respin at both levels. Then a whole sign-off run of each configuration, and the project's own checks on each
# revision. Every run goes ahead, so that one failure does not hide the next.
SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--release applies the release bars to every configuration
SIGNOFF_FLAGS ?=
SIGNOFF_CPUS ?= 0-14
# Two slices are judged side by side on half the cores each, and a slice beside a top. Tops go one at
# a time, since a top's run takes most of the memory.
SIGNOFF_SLICE_JOBS ?= 7
SIGNOFF_SLICE_CPUS ?= 0-6
SIGNOFF_FINAL_SLICE_CPUS ?= 7-14

# The project's own checks read the routed netlists and the parasitics that sign-off extracted.
FINAL_CHECK_INPUTS := CHECK_SLICE_NETLIST=$(SLICE_DIR)/6_final.v CHECK_TOP_NETLIST=$(TOP_DIR)/6_final.v \
  CHECK_SLICE_SPEF=build/signoff/pcu_slice/parasitics/CORNER.spef \
  CHECK_TOP_SPEF=build/signoff/katydid_pcu/parasitics/CORNER.spef

# $(call revision_check_inputs,REVISION,SOURCE_COPY)
revision_check_inputs = CHECK_DIR=build/checks/$(1) \
  CHECK_SLICE_NETLIST=build/$(1)/pcu_slice/6_final.v CHECK_TOP_NETLIST=build/$(1)/katydid_pcu/6_final.v \
  CHECK_SLICE_SPEF=build/signoff/pcu_slice_$(1)/parasitics/CORNER.spef \
  CHECK_TOP_SPEF=build/signoff/katydid_pcu_$(1)/parasitics/CORNER.spef \
  CHECK_SLICE_REPORT=build/signoff/pcu_slice_$(1)/report.json \
  CHECK_TOP_REPORT=build/signoff/katydid_pcu_$(1)/report.json \
  CHECK_SLICE_LEF=build/$(1)/pcu_slice/pcu_slice.lef \
  CHECK_SLICE_FLOORPLAN=check-floorplan-final \
  CHECK_SLICE_FLOORPLAN_LOG=$(PNR_DIR)/logs/check_floorplan_final.log \
  CHECK_PACKAGE=$(2)/rtl/pcu_pkg.sv \
  CHECK_TOP_RTL="$(patsubst rtl/%,$(2)/rtl/%,$(TOP_RTL))"

FINAL_REVISION_CHECK_INPUTS := $(call revision_check_inputs,final,$(FINAL_SRC))
FINAL_M1_CHECK_INPUTS := $(call revision_check_inputs,final_m1,$(FINAL_M1_SRC))
# The final_m2 slices are final_m1's, and its top is routed and checked with the used spares allowed
FINAL_M2_CHECK_INPUTS := $(call revision_check_inputs,final_m2,$(FINAL_M2_SRC)) \
  CHECK_SLICE_NETLIST=build/final_m1/pcu_slice/6_final.v CHECK_SLICE_LEF=build/final_m1/pcu_slice/pcu_slice.lef \
  CHECK_TOP_FLOORPLAN=check-floorplan-final-m2-top CHECK_TOP_FLOORPLAN_LOG=$(PNR_DIR)/logs/check_floorplan_final_m2_top.log \
  CHECK_TOP_DEF=build/final_m2/katydid_pcu/6_final.def
# The base_m1 slices are the base's, and its top has a placement of its own
BASE_M1_CHECK_INPUTS := $(call revision_check_inputs,base_m1,$(BASE_M1_SRC)) \
  CHECK_SLICE_NETLIST=$(SLICE_DIR)/6_final.v CHECK_SLICE_LEF=$(SLICE_DIR)/pcu_slice.lef \
  CHECK_SLICE_FLOORPLAN=check-floorplan-slice CHECK_SLICE_FLOORPLAN_LOG=$(PNR_DIR)/logs/check_floorplan_pcu_slice.log \
  CHECK_TOP_FLOORPLAN=check-floorplan-base-m1-top CHECK_TOP_FLOORPLAN_LOG=$(PNR_DIR)/logs/check_floorplan_base_m1_top.log \
  CHECK_TOP_DEF=build/base_m1/katydid_pcu/3_place.def
# The fast revision has its own top, constraints and Vt plan
FAST_CHECK_INPUTS := $(call revision_check_inputs,fast,$(FAST_SRC)) \
  CHECK_SLICE_FLOORPLAN=check-floorplan-fast-slice \
  CHECK_SLICE_FLOORPLAN_LOG=$(PNR_DIR)/logs/check_floorplan_fast_slice.log \
  CHECK_TOP_FLOORPLAN=check-floorplan-fast-top CHECK_TOP_FLOORPLAN_LOG=$(PNR_DIR)/logs/check_floorplan_fast_top.log \
  CHECK_TOP_DEF=build/fast/katydid_pcu/3_place.def \
  CHECK_TOP_FUNC_SDC=constraints/katydid_pcu.fast.func.sdc CHECK_TOP_SHIFT_SDC=constraints/katydid_pcu.fast.shift.sdc \
  CHECK_ALLOW_RVT='$(FAST_ALLOW_RVT)'

# final_lp has its own layout at both levels in the base's floorplan, at 943 ps, and the fast grade's
# Vt plan (RVT for the hold delay cells alone)
FINAL_LP_CHECK_INPUTS := $(call revision_check_inputs,final_lp,$(FINAL_LP_SRC)) \
  CHECK_SLICE_FLOORPLAN=check-floorplan-final-lp-slice \
  CHECK_SLICE_FLOORPLAN_LOG=$(PNR_DIR)/logs/check_floorplan_final_lp_slice.log \
  CHECK_TOP_FLOORPLAN=check-floorplan-final-lp-top CHECK_TOP_FLOORPLAN_LOG=$(PNR_DIR)/logs/check_floorplan_final_lp_top.log \
  CHECK_TOP_DEF=build/final_lp/katydid_pcu/3_place.def \
  CHECK_ALLOW_RVT='$(FAST_ALLOW_RVT)'

.PHONY: own-checks-final own-checks-final-m1 own-checks-final-m2 own-checks-base-m1 own-checks-fast own-checks-final-lp
.PHONY: slvt-share-over
own-checks-final:
	$(MAKE) --no-print-directory own-checks $(FINAL_REVISION_CHECK_INPUTS)

own-checks-final-m1:
	$(MAKE) --no-print-directory own-checks $(FINAL_M1_CHECK_INPUTS)

own-checks-final-m2:
	$(MAKE) --no-print-directory own-checks $(FINAL_M2_CHECK_INPUTS)

own-checks-base-m1:
	$(MAKE) --no-print-directory own-checks $(BASE_M1_CHECK_INPUTS)

own-checks-fast:
	$(MAKE) --no-print-directory own-checks $(FAST_CHECK_INPUTS)

own-checks-final-lp:
	$(MAKE) --no-print-directory own-checks $(FINAL_LP_CHECK_INPUTS)

# The SLVT share check must fail on the fast slice with every LVT cell made SLVT, and the RVT check on
# a stray RVT cell
slvt-share-over: build/fast/pcu_slice/6_final.v build/fast/katydid_pcu/6_final.v
	@mkdir -p build/checks/negative
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/fast/pcu_slice/6_final.v > build/checks/negative/slvt_slice.v
	@sed '0,/INVx2_ASAP7_75t_L /s//INVx2_ASAP7_75t_R /' build/fast/katydid_pcu/6_final.v > build/checks/negative/rvt_top.v
	@status=0; python3 scripts/check_targets.py --only slvt --slice-netlist build/checks/negative/slvt_slice.v \
	  --top-netlist build/fast/katydid_pcu/6_final.v --top-def none --slice-lef none --slice-report none \
	  --top-report none > build/checks/negative/slvt.log 2>&1 || status=$$?; cat build/checks/negative/slvt.log; \
	test $$status -ne 0 && grep -q '^FAIL  slvt .*pcu_slice' build/checks/negative/slvt.log \
	  || { echo "slvt-share-over: the share check passed an all-SLVT slice"; exit 1; }
	@status=0; python3 scripts/check_targets.py --only rvt --allow-rvt '$(FAST_ALLOW_RVT)' \
	  --slice-netlist build/fast/pcu_slice/6_final.v --top-netlist build/checks/negative/rvt_top.v --top-def none \
	  --slice-lef none --slice-report none --top-report none > build/checks/negative/rvt.log 2>&1 || status=$$?; \
	cat build/checks/negative/rvt.log; \
	test $$status -ne 0 && grep -q '^FAIL  rvt .*katydid_pcu.*INVx2_ASAP7_75t_R' build/checks/negative/rvt.log \
	  || { echo "slvt-share-over: the RVT check passed a stray RVT cell"; exit 1; }
	@echo "slvt-share-over: both checks refused their bad netlists, as they should"

# Logic power by its parts, from every configuration's sign-off report
POWER_CONFIGURATIONS := $(foreach level,pcu_slice katydid_pcu,$(level) $(foreach revision,final final_m1 final_m2 base_m1 fast final_lp,$(level)_$(revision)))
.PHONY: power-parts power-parts-missing
power-parts:
	@python3 scripts/power_parts.py $(foreach name,$(POWER_CONFIGURATIONS),$(name)=build/signoff/$(name)/report.json)

# The table must refuse a report without its clock figure
power-parts-missing: build/signoff/pcu_slice_final_lp/report.json
	@mkdir -p build/checks/negative
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["clock_power_mw"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $< build/checks/negative/power_report.json
	@status=0; python3 scripts/power_parts.py final_lp=build/checks/negative/power_report.json \
	  > build/checks/negative/power_parts.log 2>&1 || status=$$?; cat build/checks/negative/power_parts.log; \
	test $$status -eq 1 && grep -q '^power_parts: FAIL final_lp: .*no clock_power_mw' build/checks/negative/power_parts.log \
	  || { echo "power-parts-missing: the table did not refuse the report"; exit 1; }
	@echo "power-parts-missing: the table refused a report without its clock figure, as it should"

# $(call signoff_run,CONFIGURATION,CPUS,JOBS,LOG)
signoff_run = taskset -c $(2) signoff run signoff/$(1).toml -j $(3) $(SIGNOFF_FLAGS) > $(4) 2>&1

# Every layout of the six revisions, to GDS and views
.PHONY: layouts
layouts:
	$(MAKE) --no-print-directory gds-slice slice-views
	$(MAKE) --no-print-directory gds-top top-views
	$(MAKE) --no-print-directory final-src
	$(MAKE) --no-print-directory gds-slice-final slice-views-final
	$(MAKE) --no-print-directory gds-top-final top-views-final
	$(MAKE) --no-print-directory final-m1-src
	$(MAKE) --no-print-directory gds-slice-final-m1 slice-views-final-m1
	$(MAKE) --no-print-directory gds-top-final-m1 top-views-final-m1
	$(MAKE) --no-print-directory final-m2-src
	$(MAKE) --no-print-directory synth-top-final-m2 gds-top-final-m2 top-views-final-m2
	$(MAKE) --no-print-directory fast-src
	$(MAKE) --no-print-directory gds-slice-fast slice-views-fast
	$(MAKE) --no-print-directory gds-top-fast top-views-fast
	$(MAKE) --no-print-directory final-lp-src
	$(MAKE) --no-print-directory gds-slice-final-lp slice-views-final-lp
	$(MAKE) --no-print-directory gds-top-final-lp top-views-final-lp
	$(MAKE) --no-print-directory base-m1-src
	$(MAKE) --no-print-directory synth-top-base-m1 gds-top-base-m1 top-views-base-m1

# The base_m1 revision alone: every layout, then sign-off of its two configurations with the
# release bars and its own checks, for a release whose other levels did not change
.PHONY: signoff-base-m1
signoff-base-m1:
	$(MAKE) --no-print-directory layouts
	@failed=""; \
	echo "=== signoff run signoff/pcu_slice_base_m1.toml"; \
	$(call signoff_run,pcu_slice_base_m1,$(SIGNOFF_CPUS),$(SIGNOFF_JOBS),build/signoff_pcu_slice_base_m1.log) \
	  || failed="$$failed pcu_slice_base_m1"; \
	cat build/signoff_pcu_slice_base_m1.log; \
	echo "=== signoff run signoff/katydid_pcu_base_m1.toml"; \
	$(call top_run,katydid_pcu_base_m1) || failed="$$failed katydid_pcu_base_m1"; \
	cat build/signoff_katydid_pcu_base_m1.log; \
	$(MAKE) --no-print-directory check-floorplan-slice || failed="$$failed check-floorplan-slice"; \
	$(MAKE) --no-print-directory check-base-m1-abstract || failed="$$failed check-base-m1-abstract"; \
	$(MAKE) --no-print-directory layout-hashes-check || failed="$$failed layout-hashes"; \
	$(MAKE) --no-print-directory late-sync || failed="$$failed late-sync"; \
	echo "=== own checks, base_m1 revision"; \
	$(MAKE) --no-print-directory own-checks-base-m1 || failed="$$failed own-checks-base-m1"; \
	if [ -n "$$failed" ]; then echo "signoff-base-m1: failed:$$failed"; exit 1; fi; \
	echo "signoff-base-m1: every configuration and check passed"

# The base, final and final_m1 tops carry the time-of-day fault, which signoff/pending lists, so they
# run without the release bars (a release run allows no open item) and must end in SIGNOFF OPEN.
SIGNOFF_OPEN_TOPS ?= katydid_pcu katydid_pcu_final katydid_pcu_final_m1

# $(call top_run,CONFIGURATION): sign-off of one top on every core, with the release bars unless the
# configuration is one of SIGNOFF_OPEN_TOPS
top_run = taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) \
  $(if $(filter $(1),$(SIGNOFF_OPEN_TOPS)),,$(SIGNOFF_FLAGS)) > build/signoff_$(1).log 2>&1

signoff:
	$(MAKE) --no-print-directory layouts
	@failed=""; \
	echo "=== signoff run signoff/pcu_slice.toml and signoff/pcu_slice_final.toml, side by side"; \
	$(call signoff_run,pcu_slice,$(SIGNOFF_SLICE_CPUS),$(SIGNOFF_SLICE_JOBS),build/signoff_pcu_slice.log) & base=$$!; \
	$(call signoff_run,pcu_slice_final,$(SIGNOFF_FINAL_SLICE_CPUS),$(SIGNOFF_SLICE_JOBS),build/signoff_pcu_slice_final.log) & final=$$!; \
	wait $$base || failed="$$failed pcu_slice"; \
	wait $$final || failed="$$failed pcu_slice_final"; \
	cat build/signoff_pcu_slice.log build/signoff_pcu_slice_final.log; \
	echo "=== signoff run signoff/pcu_slice_final_m1.toml and signoff/pcu_slice_fast.toml, side by side"; \
	$(call signoff_run,pcu_slice_final_m1,$(SIGNOFF_SLICE_CPUS),$(SIGNOFF_SLICE_JOBS),build/signoff_pcu_slice_final_m1.log) & m1=$$!; \
	$(call signoff_run,pcu_slice_fast,$(SIGNOFF_FINAL_SLICE_CPUS),$(SIGNOFF_SLICE_JOBS),build/signoff_pcu_slice_fast.log) & fast=$$!; \
	wait $$m1 || failed="$$failed pcu_slice_final_m1"; \
	wait $$fast || failed="$$failed pcu_slice_fast"; \
	cat build/signoff_pcu_slice_final_m1.log build/signoff_pcu_slice_fast.log; \
	echo "=== signoff run signoff/pcu_slice_final_m2.toml beside signoff/katydid_pcu.toml"; \
	$(call signoff_run,pcu_slice_final_m2,$(SIGNOFF_SLICE_CPUS),$(SIGNOFF_SLICE_JOBS),build/signoff_pcu_slice_final_m2.log) & m2=$$!; \
	taskset -c $(SIGNOFF_FINAL_SLICE_CPUS) signoff run signoff/katydid_pcu.toml -j $(SIGNOFF_SLICE_JOBS) \
	  > build/signoff_katydid_pcu.log 2>&1 & top=$$!; \
	wait $$m2 || failed="$$failed pcu_slice_final_m2"; \
	wait $$top || failed="$$failed katydid_pcu"; \
	cat build/signoff_pcu_slice_final_m2.log build/signoff_katydid_pcu.log; \
	echo "=== signoff run signoff/pcu_slice_final_lp.toml beside signoff/katydid_pcu_final.toml"; \
	$(call signoff_run,pcu_slice_final_lp,$(SIGNOFF_SLICE_CPUS),$(SIGNOFF_SLICE_JOBS),build/signoff_pcu_slice_final_lp.log) & lp=$$!; \
	taskset -c $(SIGNOFF_FINAL_SLICE_CPUS) signoff run signoff/katydid_pcu_final.toml -j $(SIGNOFF_SLICE_JOBS) \
	  > build/signoff_katydid_pcu_final.log 2>&1 & top=$$!; \
	wait $$lp || failed="$$failed pcu_slice_final_lp"; \
	wait $$top || failed="$$failed katydid_pcu_final"; \
	cat build/signoff_pcu_slice_final_lp.log build/signoff_katydid_pcu_final.log; \
	echo "=== signoff run signoff/pcu_slice_base_m1.toml beside signoff/katydid_pcu_final_m1.toml"; \
	$(call signoff_run,pcu_slice_base_m1,$(SIGNOFF_SLICE_CPUS),$(SIGNOFF_SLICE_JOBS),build/signoff_pcu_slice_base_m1.log) & bm1=$$!; \
	taskset -c $(SIGNOFF_FINAL_SLICE_CPUS) signoff run signoff/katydid_pcu_final_m1.toml -j $(SIGNOFF_SLICE_JOBS) \
	  > build/signoff_katydid_pcu_final_m1.log 2>&1 & top=$$!; \
	wait $$bm1 || failed="$$failed pcu_slice_base_m1"; \
	wait $$top || failed="$$failed katydid_pcu_final_m1"; \
	cat build/signoff_pcu_slice_base_m1.log build/signoff_katydid_pcu_final_m1.log; \
	for level in katydid_pcu_base_m1 katydid_pcu_final_m2 katydid_pcu_fast katydid_pcu_final_lp; do \
	  echo "=== signoff run signoff/$$level.toml"; \
	  case $$level in \
	    katydid_pcu_base_m1) $(call top_run,katydid_pcu_base_m1) || failed="$$failed $$level";; \
	    katydid_pcu_final_m2) $(call top_run,katydid_pcu_final_m2) || failed="$$failed $$level";; \
	    katydid_pcu_fast) $(call top_run,katydid_pcu_fast) || failed="$$failed $$level";; \
	    katydid_pcu_final_lp) $(call top_run,katydid_pcu_final_lp) || failed="$$failed $$level";; \
	  esac; \
	  cat build/signoff_$$level.log; \
	done; \
	for level in $(SIGNOFF_OPEN_TOPS); do \
	  if tail -n 1 build/signoff_$$level.log | grep -q '^SIGNOFF OPEN'; then \
	    echo "signoff: $$level is open on the listed time-of-day fault alone"; \
	  else \
	    echo "signoff: $$level did not end in SIGNOFF OPEN"; failed="$$failed $$level-open"; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory check-floorplan-final || failed="$$failed check-floorplan-final"; \
	$(MAKE) --no-print-directory check-floorplan-final-top || failed="$$failed check-floorplan-final-top"; \
	$(MAKE) --no-print-directory check-floorplan-final-missing-cluster || failed="$$failed check-floorplan-final-missing-cluster"; \
	$(MAKE) --no-print-directory check-floorplan-final-m2-used || failed="$$failed check-floorplan-final-m2-used"; \
	$(MAKE) --no-print-directory check-floorplan-fast || failed="$$failed check-floorplan-fast"; \
	$(MAKE) --no-print-directory check-floorplan-final-lp || failed="$$failed check-floorplan-final-lp"; \
	$(MAKE) --no-print-directory check-final-abstract || failed="$$failed check-final-abstract"; \
	$(MAKE) --no-print-directory check-final-m1-abstract || failed="$$failed check-final-m1-abstract"; \
	$(MAKE) --no-print-directory check-final-m2-abstract || failed="$$failed check-final-m2-abstract"; \
	$(MAKE) --no-print-directory check-base-m1-abstract || failed="$$failed check-base-m1-abstract"; \
	$(MAKE) --no-print-directory check-final-m1-top check-final-m1-top-changed || failed="$$failed check-final-m1-top"; \
	$(MAKE) --no-print-directory mask-diff-final-m2 mask-diff-final-m2-moved || failed="$$failed mask-diff-final-m2"; \
	$(MAKE) --no-print-directory check-fast-abstract check-fast-abstract-changed || failed="$$failed check-fast-abstract"; \
	$(MAKE) --no-print-directory check-final-lp-abstract check-final-lp-abstract-changed \
	  || failed="$$failed check-final-lp-abstract"; \
	$(MAKE) --no-print-directory hold-cells hold-cells-negative || failed="$$failed hold-cells"; \
	$(MAKE) --no-print-directory power-parts power-parts-missing || failed="$$failed power-parts"; \
	$(MAKE) --no-print-directory slvt-share-over || failed="$$failed slvt-share-over"; \
	$(MAKE) --no-print-directory check-final-digest final-digest-changed || failed="$$failed check-final-digest"; \
	$(MAKE) --no-print-directory patch-break-slice-final-m1 || failed="$$failed patch-break-slice-final-m1"; \
	$(MAKE) --no-print-directory eq-routed eq-routed-broken || failed="$$failed eq-routed"; \
	$(MAKE) --no-print-directory tod-reset-final-m1-fails || failed="$$failed tod-reset-final-m1-fails"; \
	$(MAKE) --no-print-directory layout-hashes-check layout-hashes-changed || failed="$$failed layout-hashes"; \
	$(MAKE) --no-print-directory first-pick-proof first-pick-proof-negative || failed="$$failed first-pick-proof"; \
	$(MAKE) --no-print-directory late-sync late-sync-negative || failed="$$failed late-sync"; \
	echo "=== own checks, base revision"; \
	$(MAKE) --no-print-directory own-checks $(FINAL_CHECK_INPUTS) || failed="$$failed own-checks"; \
	echo "=== own checks, final revision"; \
	$(MAKE) --no-print-directory own-checks-final || failed="$$failed own-checks-final"; \
	echo "=== own checks, final_m1 revision"; \
	$(MAKE) --no-print-directory own-checks-final-m1 || failed="$$failed own-checks-final-m1"; \
	echo "=== own checks, final_m2 revision"; \
	$(MAKE) --no-print-directory own-checks-final-m2 || failed="$$failed own-checks-final-m2"; \
	echo "=== own checks, base_m1 revision"; \
	$(MAKE) --no-print-directory own-checks-base-m1 || failed="$$failed own-checks-base-m1"; \
	echo "=== own checks, fast revision"; \
	$(MAKE) --no-print-directory own-checks-fast || failed="$$failed own-checks-fast"; \
	echo "=== own checks, final_lp revision"; \
	$(MAKE) --no-print-directory own-checks-final-lp || failed="$$failed own-checks-final-lp"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every configuration and check passed"

FORCE:
