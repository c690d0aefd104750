# Revision fast: the final_m1 function as a speed grade at 833 ps. Its own synthesis, the base's
# floorplan, placement with spares, trees, routing and an ECO stage at both levels, in build/fast/.
# Included by the Makefile after flow/final_m1.mk, whose patched sources it reads.
#
# Every stage follows its inputs' content: a stage's target depends on a stamp that holds the hash
# of its input files and settings, and the stamp is rewritten only when that hash changes.

$(if $(FAST_SRC),,$(error flow/fast.mk must be included after eco/eco.mk))

FAST_DIR := build/fast
FAST_SLICE_DIR := $(FAST_DIR)/pcu_slice
FAST_TOP_DIR := $(FAST_DIR)/katydid_pcu
FAST_SLICE_SDC := constraints/pcu_slice.fast.func.sdc
FAST_TOP_SDC := constraints/katydid_pcu.fast.func.sdc
FAST_SLICE_RTL = $(patsubst rtl/%,$(FAST_SRC)/rtl/%,$(SLICE_RTL))
FAST_TOP_RTL = $(patsubst rtl/%,$(FAST_SRC)/rtl/%,$(TOP_RTL))
FAST_FLOW := $(FLOW_COMMON) flow/fast.tcl flow/path_class.tcl
FAST_PNR_CPUS ?= $(PNR_CPUS)

# $(call fast_stage,LEVEL,SCRIPT,RESULTS,SLICE_VIEWS,ENVIRONMENT)
define fast_stage
	@mkdir -p $(PNR_DIR)/logs/fast_$(1)
	@echo "layout: fast $(1) $(2)"
	@LEVEL=$(1) NETLIST=$(3)/synth.v SDC=constraints/$(1).fast.func.sdc RESULTS_DIR=$(3) REVISION=fast \
	  REPORTS_DIR=$(PNR_DIR)/reports/fast_$(1) SLICE_DIR=$(4) THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) $(5) \
	  taskset -c $(FAST_PNR_CPUS) $(PNR_RUN) flow/$(2).tcl > $(PNR_DIR)/logs/fast_$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/fast_$(1)/$(2).log; rm -f $@.inputs; exit 1; }
	@grep -h '^floorplan:\|^spares: [0-9]\|^scan: chain\|^slvt: .* swapped\|^3_4_\|^4_2_\|^5_2_\|^5_3_\|^eco:\|^6_final:' \
	  $(PNR_DIR)/logs/fast_$(1)/$(2).log || true
endef

# $(call fast_view,LEVEL,RESULTS,SLICE_VIEWS,CORNER)
define fast_view
	@echo "layout: fast $(1) views at $(4)"
	@mkdir -p $(PNR_DIR)/logs/fast_$(1)
	@LEVEL=$(1) SDC=constraints/$(1).fast.func.sdc RESULTS_DIR=$(2) REPORTS_DIR=$(PNR_DIR)/reports/fast_$(1) \
	  REVISION=fast SLICE_DIR=$(3) THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$(4) VIEW_STAGE=6_final \
	  taskset -c $(FAST_PNR_CPUS) $(PNR_RUN) flow/views.tcl > $(PNR_DIR)/logs/fast_$(1)/views_$(4).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/fast_$(1)/views_$(4).log; rm -f $@.inputs; exit 1; }

endef

.PHONY: synth-slice-fast synth-top-fast place-slice-fast gds-slice-fast slice-views-fast place-top-fast
.PHONY: gds-top-fast top-views-fast revision-fast

synth-slice-fast: $(FAST_SLICE_DIR)/synth.v
place-slice-fast: $(FAST_SLICE_DIR)/3_place.odb
gds-slice-fast: $(FAST_SLICE_DIR)/6_final.gds
slice-views-fast: $(FAST_SLICE_DIR)/pcu_slice.lef
synth-top-fast: $(FAST_TOP_DIR)/synth.v
place-top-fast: $(FAST_TOP_DIR)/3_place.odb
gds-top-fast: $(FAST_TOP_DIR)/6_final.gds
top-views-fast: $(FAST_TOP_DIR)/katydid_pcu.lef
revision-fast: gds-slice-fast slice-views-fast gds-top-fast top-views-fast

# Synthesis at 833 ps of the fast sources
$(FAST_SLICE_DIR)/synth.inputs: $(FAST_SOURCES) FORCE
	$(call stamp,$@,$(FAST_SLICE_RTL) $(FAST_SLICE_SDC) tools/synth.tcl,$(SYNTH_SETTINGS))

$(FAST_SLICE_DIR)/synth.v: $(FAST_SLICE_DIR)/synth.inputs
	@rm -f $@
	$(call synthesize,pcu_slice,$(FAST_SLICE_DIR)/synth,$@,$(FAST_SLICE_RTL),$(FAST_SLICE_SDC),,rst_core_n)

$(FAST_TOP_DIR)/synth.inputs: $(FAST_SOURCES) FORCE
	$(call stamp,$@,$(FAST_TOP_RTL) $(FAST_TOP_SDC) tools/synth.tcl,$(SYNTH_SETTINGS))

$(FAST_TOP_DIR)/synth.v: $(FAST_TOP_DIR)/synth.inputs
	@rm -f $@
	$(call synthesize,katydid_pcu,$(FAST_TOP_DIR)/synth,$@,$(FAST_TOP_RTL),$(FAST_TOP_SDC),pcu_slice,rst_core_n rst_tod_n)

# Slice: the base's routed floorplan (outline, SRAM places, pins and grid, as the final revision
# takes it), then the usual stages with the fast settings
$(eval $(call content_rule,$(FAST_SLICE_DIR)/2_floorplan.odb,$(FAST_SLICE_DIR)/synth.v $(FINAL_SLICE_DIR)/frozen.tcl \
  $(FAST_SLICE_SDC) flow/slice_floorplan.tcl flow/slice_grid.tcl $(FAST_FLOW)))
$(FAST_SLICE_DIR)/2_floorplan.odb:
	$(call fast_stage,pcu_slice,slice_floorplan,$(FAST_SLICE_DIR),,FROZEN_FLOORPLAN=$(FINAL_SLICE_DIR)/frozen.tcl)

$(eval $(call content_rule,$(FAST_SLICE_DIR)/3_place.odb,$(FAST_SLICE_DIR)/2_floorplan.odb flow/place.tcl \
  flow/spares.tcl $(FAST_FLOW)))
$(FAST_SLICE_DIR)/3_place.odb:
	$(call fast_stage,pcu_slice,place,$(FAST_SLICE_DIR),,SPARES=1)

# $(call fast_chain,LEVEL,RESULTS,SLICE_VIEWS): trees, global and detailed route, ECO and fill
define fast_chain
$(eval $(call content_rule,$(2)/4_cts.odb,$(2)/3_place.odb flow/cts.tcl flow/clock.tcl $(FAST_FLOW) $(3)))
$(2)/4_cts.odb:
	$$(call fast_stage,$(1),cts,$(2),$(4))

$(eval $(call content_rule,$(2)/5_groute.odb,$(2)/4_cts.odb flow/groute.tcl $(FAST_FLOW)))
$(2)/5_groute.odb:
	$$(call fast_stage,$(1),groute,$(2),$(4))

$(eval $(call content_rule,$(2)/5_route.odb,$(2)/5_groute.odb flow/droute.tcl $(FAST_FLOW)))
$(2)/5_route.odb:
	$$(call fast_stage,$(1),droute,$(2),$(4))

$(eval $(call content_rule,$(2)/5_eco.odb,$(2)/5_route.odb flow/eco.tcl $(FAST_FLOW)))
$(2)/5_eco.odb:
	$$(call fast_stage,$(1),eco,$(2),$(4))

$(eval $(call content_rule,$(2)/6_final.odb,$(2)/5_eco.odb flow/final.tcl $(FAST_FLOW)))
$(2)/6_final.odb:
	$$(call fast_stage,$(1),final,$(2),$(4))

$(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef: $(2)/6_final.odb ;

$(eval $(call content_rule,$(2)/$(1).lef,$(2)/6_final.odb $(2)/6_final.spef flow/views.tcl constraints/$(1).fast.func.sdc \
  $(FLOW_COMMON) $(3)))
$(2)/$(1).lef:
	$$(foreach corner,SS TT FF,$$(call fast_view,$(1),$(2),$(4),$$(corner)))

$(2)/$(1).ss.lib $(2)/$(1).tt.lib $(2)/$(1).ff.lib: $(2)/$(1).lef ;
endef

$(eval $(call fast_chain,pcu_slice,$(FAST_SLICE_DIR),,))

# Top: the base's floorplan script on the fast slice's views, its own placement with spares, trees
# and routing
FAST_SLICE_VIEWS := $(addprefix $(FAST_SLICE_DIR)/pcu_slice.,lef ss.lib tt.lib ff.lib)

# The base top's pins, which the fast top's floorplan replays
$(eval $(call content_rule,$(FAST_TOP_DIR)/frozen.tcl,$(TOP_DIR)/6_final.odb flow/freeze.tcl $(FLOW_COMMON)))
$(FAST_TOP_DIR)/frozen.tcl:
	$(call fast_stage,katydid_pcu,freeze,$(FAST_TOP_DIR),$(SLICE_DIR),FREEZE_DB=$(TOP_DIR)/6_final.odb FREEZE_FILE=$@)

$(eval $(call content_rule,$(FAST_TOP_DIR)/2_floorplan.odb,$(FAST_TOP_DIR)/synth.v $(FAST_TOP_DIR)/frozen.tcl $(FAST_TOP_SDC) \
  $(FAST_SLICE_VIEWS) flow/top_floorplan.tcl flow/top_grid.tcl flow/top_geometry.tcl $(FAST_FLOW)))
$(FAST_TOP_DIR)/2_floorplan.odb:
	$(call fast_stage,katydid_pcu,top_floorplan,$(FAST_TOP_DIR),$(FAST_SLICE_DIR),FROZEN_FLOORPLAN=$(FAST_TOP_DIR)/frozen.tcl)

$(eval $(call content_rule,$(FAST_TOP_DIR)/3_place.odb,$(FAST_TOP_DIR)/2_floorplan.odb flow/place.tcl flow/spares.tcl \
  flow/top_geometry.tcl $(FAST_FLOW)))
$(FAST_TOP_DIR)/3_place.odb:
	$(call fast_stage,katydid_pcu,place,$(FAST_TOP_DIR),$(FAST_SLICE_DIR),SPARES=1)

$(eval $(call fast_chain,katydid_pcu,$(FAST_TOP_DIR),$(FAST_SLICE_VIEWS),$(FAST_SLICE_DIR)))

# GDS: the kit's cells, and at the top the fast slice's own GDS
$(eval $(call content_rule,$(FAST_SLICE_DIR)/6_final.gds,$(FAST_SLICE_DIR)/6_final.def flow/gds.py))
$(FAST_SLICE_DIR)/6_final.gds:
	@mkdir -p $(PNR_DIR)/logs/fast_pcu_slice
	@echo "gds: fast pcu_slice -> $@"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(FAST_SLICE_DIR)/6_final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' \
	  > $(PNR_DIR)/logs/fast_pcu_slice/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/fast_pcu_slice/gds.log; rm -f $@.inputs; exit 1; }
	@grep -h '^gds:' $(PNR_DIR)/logs/fast_pcu_slice/gds.log | tail -n 3

$(eval $(call content_rule,$(FAST_TOP_DIR)/6_final.gds,$(FAST_TOP_DIR)/6_final.def $(FAST_SLICE_DIR)/6_final.gds \
  $(FAST_SLICE_DIR)/pcu_slice.lef flow/gds.py))
$(FAST_TOP_DIR)/6_final.gds:
	@mkdir -p $(PNR_DIR)/logs/fast_katydid_pcu
	@echo "gds: fast katydid_pcu -> $@"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(FAST_TOP_DIR)/6_final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS) $(FAST_SLICE_DIR)/pcu_slice.lef" \
	  -rd gds="$(GDS_CELLS) $(FAST_SLICE_DIR)/6_final.gds" -rd empty='$(GDS_EMPTY)' \
	  > $(PNR_DIR)/logs/fast_katydid_pcu/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/fast_katydid_pcu/gds.log; rm -f $@.inputs; exit 1; }
	@grep -h '^gds:' $(PNR_DIR)/logs/fast_katydid_pcu/gds.log | tail -n 3

# Failing paths by class at 833 ps: the final_m1 layouts before, the fast layouts after
CLASS_DIR := build/checks/path_classes
.PHONY: path-classes-final-m1 path-classes-fast

# $(call path_classes,NAME,SLICE_RESULTS,TOP_RESULTS,SLICE_SIGNOFF,TOP_SIGNOFF)
define path_classes
	@mkdir -p $(CLASS_DIR)/$(1)
	@status=0; \
	for corner in SS FF; do \
	  CLASS_LEVEL=pcu_slice CLASS_CORNER=$$corner CLASS_SDC=$(FAST_SLICE_SDC) CLASS_REPORT=$(CLASS_DIR)/$(1)/slice_$$corner.rpt \
	    CLASS_DB=$(2)/6_final.odb CLASS_SPEF=build/signoff/$(4)/parasitics/$$corner.spef FLOW_HOME=$(FLOW_HOME) THREADS=4 \
	    $(CHECK_PIN) $(PNR_RUN) scripts/path_classes.tcl > $(CLASS_DIR)/$(1)/slice_$$corner.log 2>&1 || status=1; \
	  CLASS_LEVEL=katydid_pcu CLASS_CORNER=$$corner CLASS_SDC=$(FAST_TOP_SDC) CLASS_REPORT=$(CLASS_DIR)/$(1)/top_$$corner.rpt \
	    CLASS_DB=$(3)/6_final.odb CLASS_SPEF=build/signoff/$(5)/parasitics/$$corner.spef SLICE_DIR=$(2) FLOW_HOME=$(FLOW_HOME) \
	    THREADS=4 $(CHECK_PIN) $(PNR_RUN) scripts/path_classes.tcl > $(CLASS_DIR)/$(1)/top_$$corner.log 2>&1 || status=1; \
	  CLASS_LEVEL=flat CLASS_CORNER=$$corner CLASS_SDC=$(FAST_TOP_SDC) CLASS_REPORT=$(CLASS_DIR)/$(1)/flat_$$corner.rpt \
	    SLICE_NETLIST=$(2)/6_final.v TOP_NETLIST=$(3)/6_final.v SLICE_SPEF=build/signoff/$(4)/parasitics/$$corner.spef \
	    TOP_SPEF=build/signoff/$(5)/parasitics/$$corner.spef FLOW_HOME=$(FLOW_HOME) THREADS=4 \
	    $(CHECK_PIN) $(PNR_RUN) scripts/path_classes.tcl > $(CLASS_DIR)/$(1)/flat_$$corner.log 2>&1 || status=1; \
	done; \
	grep -h '^path_classes:' $(CLASS_DIR)/$(1)/*.log; \
	test $$status -eq 0 || { echo "path_classes: a run gave no result"; exit 1; }
endef

# The final_m1 top is the final top; its parasitics come from the final top's sign-off run.
path-classes-final-m1:
	$(call path_classes,final_m1,$(FINAL_M1_SLICE_DIR),$(FINAL_M1_TOP_DIR),pcu_slice_final_m1,katydid_pcu_final)

path-classes-fast:
	$(call path_classes,fast,$(FAST_SLICE_DIR),$(FAST_TOP_DIR),pcu_slice_fast,katydid_pcu_fast)

# The placed fast levels against the floorplan, scan and spare targets. Both levels take their spares
# before placement, and the top's must reach its channel cells too.
.PHONY: check-floorplan-fast check-floorplan-fast-slice check-floorplan-fast-top
check-floorplan-fast:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan-fast-slice || status=1; \
	$(MAKE) --no-print-directory check-floorplan-fast-top || status=1; \
	exit $$status

# $(call fast_floorplan_check,LEVEL,DEF,LOG,ENVIRONMENT)
define fast_floorplan_check
	@mkdir -p $(PNR_DIR)/logs
	@echo "check_floorplan: fast $(1)"
	@status=0; \
	LEVEL=$(1) CHECK_REVISION=fast CHECK_DEF=$(2) SLICE_LEF=$(FAST_SLICE_DIR)/pcu_slice.lef FLOW_HOME=$(FLOW_HOME) $(4) \
	  $(OPEN_LAYOUT) -no_splash -exit scripts/check_floorplan.tcl > $(3) 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|NOTE|check_floorplan)' $(3) || { tail -n 5 $(3); status=1; }; \
	exit $$status
endef

check-floorplan-fast-slice: $(FAST_SLICE_DIR)/3_place.def
	$(call fast_floorplan_check,pcu_slice,$<,$(PNR_DIR)/logs/check_floorplan_fast_slice.log,)

check-floorplan-fast-top: $(FAST_TOP_DIR)/3_place.def $(FAST_SLICE_DIR)/pcu_slice.lef
	$(call fast_floorplan_check,katydid_pcu,$<,$(PNR_DIR)/logs/check_floorplan_fast_top.log,)

$(FAST_SLICE_DIR)/3_place.def: $(FAST_SLICE_DIR)/3_place.odb ;
$(FAST_TOP_DIR)/3_place.def: $(FAST_TOP_DIR)/3_place.odb ;

# The fast levels' abstracts against the base's: outline and every pin equal, obstructions aside,
# since the routing inside differs
FAST_ABSTRACT_DIR := $(FAST_DIR)/abstract
.PHONY: check-fast-abstract check-fast-abstract-changed

# $(call abstract_compare,NAME,BASE_LEF,FAST_LEF)
define abstract_compare
	@mkdir -p $(FAST_ABSTRACT_DIR)
	@python3 scripts/lef_blocks.py --pins $(2) > $(FAST_ABSTRACT_DIR)/$(1).base.lef
	@python3 scripts/lef_blocks.py --pins $(3) > $(FAST_ABSTRACT_DIR)/$(1).fast.lef
	@if diff $(FAST_ABSTRACT_DIR)/$(1).base.lef $(FAST_ABSTRACT_DIR)/$(1).fast.lef > $(FAST_ABSTRACT_DIR)/$(1).diff; then \
	  echo "check-fast-abstract: PASS, $(1): outline and $$(grep -c '^  PIN ' $(FAST_ABSTRACT_DIR)/$(1).fast.lef) pins equal the base's"; \
	else \
	  echo "check-fast-abstract: FAIL, $(1): the abstract differs from the base's:"; head -n 10 $(FAST_ABSTRACT_DIR)/$(1).diff; exit 1; \
	fi
endef

check-fast-abstract: $(SLICE_DIR)/pcu_slice.lef $(FAST_SLICE_DIR)/pcu_slice.lef $(TOP_DIR)/katydid_pcu.lef \
    $(FAST_TOP_DIR)/katydid_pcu.lef
	$(call abstract_compare,pcu_slice,$(SLICE_DIR)/pcu_slice.lef,$(FAST_SLICE_DIR)/pcu_slice.lef)
	$(call abstract_compare,katydid_pcu,$(TOP_DIR)/katydid_pcu.lef,$(FAST_TOP_DIR)/katydid_pcu.lef)

# The comparison must refuse a fast slice abstract with one pin shape moved by one track
check-fast-abstract-changed: $(SLICE_DIR)/pcu_slice.lef $(FAST_SLICE_DIR)/pcu_slice.lef
	@mkdir -p $(FAST_ABSTRACT_DIR)/negative
	@awk 'BEGIN { moved = 0 } /^  PIN / { pin = 1 } pin && !moved && /^ *RECT / { $$3 = sprintf("%.3f", $$3 + 0.144); \
	  $$5 = sprintf("%.3f", $$5 + 0.144); moved = 1; print "        " $$0; next } { print }' \
	  $(FAST_SLICE_DIR)/pcu_slice.lef > $(FAST_ABSTRACT_DIR)/negative/pcu_slice.lef
	@! cmp -s $(FAST_SLICE_DIR)/pcu_slice.lef $(FAST_ABSTRACT_DIR)/negative/pcu_slice.lef \
	  || { echo "check-fast-abstract-changed: could not move a pin"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory check-fast-abstract-slice-only FAST_NEGATIVE_LEF=$(FAST_ABSTRACT_DIR)/negative/pcu_slice.lef \
	  > $(FAST_ABSTRACT_DIR)/negative/check.log 2>&1 || status=$$?; \
	cat $(FAST_ABSTRACT_DIR)/negative/check.log | grep 'check-fast-abstract'; \
	if [ $$status -eq 0 ]; then echo "check-fast-abstract-changed: the check passed a moved pin"; exit 1; fi; \
	grep -q 'FAIL, pcu_slice' $(FAST_ABSTRACT_DIR)/negative/check.log \
	  || { echo "check-fast-abstract-changed: the check failed for another reason"; exit 1; }; \
	echo "check-fast-abstract-changed: the check refused a moved pin, as it should"

.PHONY: check-fast-abstract-slice-only
check-fast-abstract-slice-only:
	$(call abstract_compare,pcu_slice,$(SLICE_DIR)/pcu_slice.lef,$(FAST_NEGATIVE_LEF))

# SLVT and RVT shares: the fast revision's plan allows RVT only for the hold delay cells
FAST_ALLOW_RVT := HB[1-4]xp67_ASAP7_75t_R

# Static drop with the SRAM power scaled from 1.06 to 1.2 GHz (943/833), on scratch configurations
# that scripts/scaled_power.py writes from the fast ones: a whole slice run, then a whole top run that
# takes the slices' power from it. Measurements for the run record, not sign-off: the scratch limits
# are not the locked ones, so the lock check fails in both runs by design.
SCALED_DIR := build/checks/sram_scaled
SRAM_POWER_SCALE := 1.13205
SCALED_CPUS ?= $(SIGNOFF_CPUS)
SCALED_JOBS ?= $(SIGNOFF_JOBS)
.PHONY: ir-scaled-fast
ir-scaled-fast:
	@python3 scripts/scaled_power.py signoff/pcu_slice_fast.toml --scale $(SRAM_POWER_SCALE) --out $(SCALED_DIR)
	@taskset -c $(SCALED_CPUS) signoff run $(SCALED_DIR)/pcu_slice_fast.toml -j $(SCALED_JOBS) \
	  --out build/signoff/pcu_slice_fast_scaled > $(SCALED_DIR)/slice.log 2>&1 || true
	@grep -h '^\(PASS\|FAIL\|ERROR\)  \(power\|ir\|lock\)\|^SIGNOFF' $(SCALED_DIR)/slice.log
	@python3 scripts/scaled_power.py signoff/katydid_pcu_fast.toml --scale $(SRAM_POWER_SCALE) --out $(SCALED_DIR) \
	  --slice-report build/signoff/pcu_slice_fast_scaled/report.json
	@taskset -c $(SCALED_CPUS) signoff run $(SCALED_DIR)/katydid_pcu_fast.toml -j $(SCALED_JOBS) \
	  --out build/signoff/katydid_pcu_fast_scaled > $(SCALED_DIR)/top.log 2>&1 || true
	@grep -h '^\(PASS\|FAIL\|ERROR\)  \(power\|ir\|lock\)\|^SIGNOFF' $(SCALED_DIR)/top.log
	@python3 -c 'import json, sys; \
	  slice, top = (json.load(open(path))["figures"] for path in sys.argv[1:3]); \
	  print("ir-scaled-fast: slice %.2f%% at %.1f mW, top %.2f%% at %.1f mW, %.2f%% in all (shares 0.5%%, 1.5%%, 2%%)" \
	    % (slice["ir_drop_pct"], slice["power_mw"], top["ir_drop_pct"], top["power_mw"], \
	       slice["ir_drop_pct"] + top["ir_drop_pct"]))' \
	  build/signoff/pcu_slice_fast_scaled/report.json build/signoff/katydid_pcu_fast_scaled/report.json

# The fast revision's testbench at 833 ps, on its patched sources
.PHONY: bench-fast bench-slice-fast bench-top-fast
bench-fast: bench-slice-fast bench-top-fast

bench-slice-fast: fast-src final-designs
	signoff run signoff/pcu_slice_fast.toml --only $(FINAL_BENCH_CHECKS)

bench-top-fast: fast-src final-designs
	signoff run signoff/katydid_pcu_fast.toml --only $(FINAL_BENCH_CHECKS)

# Pictures of the fast revision's routed levels, cut to 16 colors like the others
.PHONY: pictures-fast
pictures-fast: runs/pcu_slice_fast_routed.png runs/katydid_pcu_fast_routed.png

# $(call fast_picture,LEVEL,DEF,PICTURE)
define fast_picture
	@mkdir -p $(PNR_DIR)/logs/fast_$(1)
	LEVEL=$(1) PICTURE_DEF=$(2) PICTURE_FILE=$(3) PICTURE_WIDTH=480 SLICE_LEF=$(FAST_SLICE_DIR)/pcu_slice.lef \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPEN_LAYOUT) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/fast_$(1)/picture_routed.log 2>&1
	$(IMAGE_CONVERT) $(3) -colors 16 $(3)
endef

runs/pcu_slice_fast_routed.png: $(FAST_SLICE_DIR)/6_final.def flow/picture.tcl
	$(call fast_picture,pcu_slice,$<,$@)

runs/katydid_pcu_fast_routed.png: $(FAST_TOP_DIR)/6_final.def $(FAST_SLICE_DIR)/pcu_slice.lef flow/picture.tcl
	$(call fast_picture,katydid_pcu,$<,$@)
