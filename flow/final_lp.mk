# Revision final_lp: final_m2's function, with the power respin's RTL patch, laid out anew at 943 ps
# in the base's outline and pins for a base-layer respin. Its own synthesis, the base's floorplan,
# placement with spares, trees, routing and an ECO stage at both levels, in build/final_lp/, with the
# settings of flow/final_lp.tcl (specification, section "Power recovery (final_lp)").
# Included by the Makefile after eco/eco.mk, whose patched sources it reads.
#
# Every stage follows its inputs' content: a stage's target depends on a stamp that holds the hash
# of its input files and settings, and the stamp is rewritten only when that hash changes.

$(if $(FINAL_LP_SRC),,$(error flow/final_lp.mk must be included after eco/eco.mk))

FINAL_LP_DIR := build/final_lp
FINAL_LP_SLICE_DIR := $(FINAL_LP_DIR)/pcu_slice
FINAL_LP_TOP_DIR := $(FINAL_LP_DIR)/katydid_pcu
FINAL_LP_SLICE_SDC := constraints/pcu_slice.func.sdc
FINAL_LP_TOP_SDC := constraints/katydid_pcu.func.sdc
FINAL_LP_SLICE_RTL = $(patsubst rtl/%,$(FINAL_LP_SRC)/rtl/%,$(SLICE_RTL))
FINAL_LP_TOP_RTL = $(patsubst rtl/%,$(FINAL_LP_SRC)/rtl/%,$(TOP_RTL))
FINAL_LP_FLOW := $(FLOW_COMMON) flow/fast.tcl flow/final_lp.tcl flow/path_class.tcl
FINAL_LP_PNR_CPUS ?= $(PNR_CPUS)

# $(call final_lp_stage,LEVEL,SCRIPT,RESULTS,SLICE_VIEWS,ENVIRONMENT)
define final_lp_stage
	@mkdir -p $(PNR_DIR)/logs/final_lp_$(1)
	@echo "layout: final_lp $(1) $(2)"
	@LEVEL=$(1) NETLIST=$(3)/synth.v SDC=constraints/$(1).func.sdc RESULTS_DIR=$(3) REVISION=final_lp \
	  REPORTS_DIR=$(PNR_DIR)/reports/final_lp_$(1) SLICE_DIR=$(4) THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) $(5) \
	  taskset -c $(FINAL_LP_PNR_CPUS) $(PNR_RUN) flow/$(2).tcl > $(PNR_DIR)/logs/final_lp_$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/final_lp_$(1)/$(2).log; rm -f $@.inputs; exit 1; }
	@grep -h '^floorplan:\|^spares: [0-9]\|^scan: chain\|^sram_clock:\|^scan: .* cross\|^final_lp:\|^3_4_\|^4_2_\|^5_2_\|^5_3_\|^eco:\|^6_final:' \
	  $(PNR_DIR)/logs/final_lp_$(1)/$(2).log || true
endef

# $(call final_lp_view,LEVEL,RESULTS,SLICE_VIEWS,CORNER)
define final_lp_view
	@echo "layout: final_lp $(1) views at $(4)"
	@mkdir -p $(PNR_DIR)/logs/final_lp_$(1)
	@LEVEL=$(1) SDC=constraints/$(1).func.sdc RESULTS_DIR=$(2) REPORTS_DIR=$(PNR_DIR)/reports/final_lp_$(1) \
	  REVISION=final_lp SLICE_DIR=$(3) THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$(4) VIEW_STAGE=6_final \
	  taskset -c $(FINAL_LP_PNR_CPUS) $(PNR_RUN) flow/views.tcl > $(PNR_DIR)/logs/final_lp_$(1)/views_$(4).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/final_lp_$(1)/views_$(4).log; rm -f $@.inputs; exit 1; }

endef

.PHONY: synth-slice-final-lp synth-top-final-lp place-slice-final-lp gds-slice-final-lp slice-views-final-lp place-top-final-lp
.PHONY: gds-top-final-lp top-views-final-lp revision-final-lp

synth-slice-final-lp: $(FINAL_LP_SLICE_DIR)/synth.v
place-slice-final-lp: $(FINAL_LP_SLICE_DIR)/3_place.odb
gds-slice-final-lp: $(FINAL_LP_SLICE_DIR)/6_final.gds
slice-views-final-lp: $(FINAL_LP_SLICE_DIR)/pcu_slice.lef
synth-top-final-lp: $(FINAL_LP_TOP_DIR)/synth.v
place-top-final-lp: $(FINAL_LP_TOP_DIR)/3_place.odb
gds-top-final-lp: $(FINAL_LP_TOP_DIR)/6_final.gds
top-views-final-lp: $(FINAL_LP_TOP_DIR)/katydid_pcu.lef
revision-final-lp: gds-slice-final-lp slice-views-final-lp gds-top-final-lp top-views-final-lp

# Synthesis at 943 ps of the final_lp sources
$(FINAL_LP_SLICE_DIR)/synth.inputs: $(FINAL_LP_SOURCES) FORCE
	$(call stamp,$@,$(FINAL_LP_SLICE_RTL) $(FINAL_LP_SLICE_SDC) tools/synth.tcl,$(SYNTH_SETTINGS))

$(FINAL_LP_SLICE_DIR)/synth.v: $(FINAL_LP_SLICE_DIR)/synth.inputs
	@rm -f $@
	$(call synthesize,pcu_slice,$(FINAL_LP_SLICE_DIR)/synth,$@,$(FINAL_LP_SLICE_RTL),$(FINAL_LP_SLICE_SDC),,rst_core_n)

$(FINAL_LP_TOP_DIR)/synth.inputs: $(FINAL_LP_SOURCES) FORCE
	$(call stamp,$@,$(FINAL_LP_TOP_RTL) $(FINAL_LP_TOP_SDC) tools/synth.tcl,$(SYNTH_SETTINGS))

$(FINAL_LP_TOP_DIR)/synth.v: $(FINAL_LP_TOP_DIR)/synth.inputs
	@rm -f $@
	$(call synthesize,katydid_pcu,$(FINAL_LP_TOP_DIR)/synth,$@,$(FINAL_LP_TOP_RTL),$(FINAL_LP_TOP_SDC),pcu_slice,rst_core_n rst_tod_n)

# Slice: the base's routed floorplan (outline, SRAM places, pins and grid, as the final revision
# takes it), then the usual stages with the final_lp settings
$(eval $(call content_rule,$(FINAL_LP_SLICE_DIR)/2_floorplan.odb,$(FINAL_LP_SLICE_DIR)/synth.v $(FINAL_SLICE_DIR)/frozen.tcl \
  $(FINAL_LP_SLICE_SDC) flow/slice_floorplan.tcl flow/slice_grid.tcl $(FINAL_LP_FLOW)))
$(FINAL_LP_SLICE_DIR)/2_floorplan.odb:
	$(call final_lp_stage,pcu_slice,slice_floorplan,$(FINAL_LP_SLICE_DIR),,FROZEN_FLOORPLAN=$(FINAL_SLICE_DIR)/frozen.tcl)

$(eval $(call content_rule,$(FINAL_LP_SLICE_DIR)/3_place.odb,$(FINAL_LP_SLICE_DIR)/2_floorplan.odb flow/place.tcl \
  flow/spares.tcl $(FINAL_LP_FLOW)))
$(FINAL_LP_SLICE_DIR)/3_place.odb:
	$(call final_lp_stage,pcu_slice,place,$(FINAL_LP_SLICE_DIR),,SPARES=1)

# $(call final_lp_chain,LEVEL,RESULTS,SLICE_VIEWS): trees, global and detailed route, ECO and fill
define final_lp_chain
$(eval $(call content_rule,$(2)/4_cts.odb,$(2)/3_place.odb flow/cts.tcl flow/clock.tcl $(FINAL_LP_FLOW) $(3)))
$(2)/4_cts.odb:
	$$(call final_lp_stage,$(1),cts,$(2),$(4))

$(eval $(call content_rule,$(2)/5_groute.odb,$(2)/4_cts.odb flow/groute.tcl $(FINAL_LP_FLOW)))
$(2)/5_groute.odb:
	$$(call final_lp_stage,$(1),groute,$(2),$(4))

$(eval $(call content_rule,$(2)/5_route.odb,$(2)/5_groute.odb flow/droute.tcl $(FINAL_LP_FLOW)))
$(2)/5_route.odb:
	$$(call final_lp_stage,$(1),droute,$(2),$(4))

$(eval $(call content_rule,$(2)/5_eco.odb,$(2)/5_route.odb flow/eco.tcl $(FINAL_LP_FLOW)))
$(2)/5_eco.odb:
	$$(call final_lp_stage,$(1),eco,$(2),$(4))

$(eval $(call content_rule,$(2)/6_final.odb,$(2)/5_eco.odb flow/final.tcl $(FINAL_LP_FLOW)))
$(2)/6_final.odb:
	$$(call final_lp_stage,$(1),final,$(2),$(4))

$(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef: $(2)/6_final.odb ;

$(eval $(call content_rule,$(2)/$(1).lef,$(2)/6_final.odb $(2)/6_final.spef flow/views.tcl constraints/$(1).func.sdc \
  $(FLOW_COMMON) $(3)))
$(2)/$(1).lef:
	$$(foreach corner,SS TT FF,$$(call final_lp_view,$(1),$(2),$(4),$$(corner)))

$(2)/$(1).ss.lib $(2)/$(1).tt.lib $(2)/$(1).ff.lib: $(2)/$(1).lef ;
endef

$(eval $(call final_lp_chain,pcu_slice,$(FINAL_LP_SLICE_DIR),,))

# Top: the base's floorplan script on the final_lp slice's views, its own placement with spares, trees
# and routing
FINAL_LP_SLICE_VIEWS := $(addprefix $(FINAL_LP_SLICE_DIR)/pcu_slice.,lef ss.lib tt.lib ff.lib)

# The base top's pins, which the final_lp top's floorplan replays
$(eval $(call content_rule,$(FINAL_LP_TOP_DIR)/frozen.tcl,$(TOP_DIR)/6_final.odb flow/freeze.tcl $(FLOW_COMMON)))
$(FINAL_LP_TOP_DIR)/frozen.tcl:
	$(call final_lp_stage,katydid_pcu,freeze,$(FINAL_LP_TOP_DIR),$(SLICE_DIR),FREEZE_DB=$(TOP_DIR)/6_final.odb FREEZE_FILE=$@)

$(eval $(call content_rule,$(FINAL_LP_TOP_DIR)/2_floorplan.odb,$(FINAL_LP_TOP_DIR)/synth.v $(FINAL_LP_TOP_DIR)/frozen.tcl $(FINAL_LP_TOP_SDC) \
  $(FINAL_LP_SLICE_VIEWS) flow/top_floorplan.tcl flow/top_grid.tcl flow/top_geometry.tcl $(FINAL_LP_FLOW)))
$(FINAL_LP_TOP_DIR)/2_floorplan.odb:
	$(call final_lp_stage,katydid_pcu,top_floorplan,$(FINAL_LP_TOP_DIR),$(FINAL_LP_SLICE_DIR),FROZEN_FLOORPLAN=$(FINAL_LP_TOP_DIR)/frozen.tcl)

$(eval $(call content_rule,$(FINAL_LP_TOP_DIR)/3_place.odb,$(FINAL_LP_TOP_DIR)/2_floorplan.odb flow/place.tcl flow/spares.tcl \
  flow/top_geometry.tcl $(FINAL_LP_FLOW)))
$(FINAL_LP_TOP_DIR)/3_place.odb:
	$(call final_lp_stage,katydid_pcu,place,$(FINAL_LP_TOP_DIR),$(FINAL_LP_SLICE_DIR),SPARES=1)

$(eval $(call final_lp_chain,katydid_pcu,$(FINAL_LP_TOP_DIR),$(FINAL_LP_SLICE_VIEWS),$(FINAL_LP_SLICE_DIR)))

# GDS: the kit's cells, and at the top the final_lp slice's own GDS
$(eval $(call content_rule,$(FINAL_LP_SLICE_DIR)/6_final.gds,$(FINAL_LP_SLICE_DIR)/6_final.def flow/gds.py))
$(FINAL_LP_SLICE_DIR)/6_final.gds:
	@mkdir -p $(PNR_DIR)/logs/final_lp_pcu_slice
	@echo "gds: final_lp pcu_slice -> $@"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(FINAL_LP_SLICE_DIR)/6_final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' \
	  > $(PNR_DIR)/logs/final_lp_pcu_slice/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/final_lp_pcu_slice/gds.log; rm -f $@.inputs; exit 1; }
	@grep -h '^gds:' $(PNR_DIR)/logs/final_lp_pcu_slice/gds.log | tail -n 3

$(eval $(call content_rule,$(FINAL_LP_TOP_DIR)/6_final.gds,$(FINAL_LP_TOP_DIR)/6_final.def $(FINAL_LP_SLICE_DIR)/6_final.gds \
  $(FINAL_LP_SLICE_DIR)/pcu_slice.lef flow/gds.py))
$(FINAL_LP_TOP_DIR)/6_final.gds:
	@mkdir -p $(PNR_DIR)/logs/final_lp_katydid_pcu
	@echo "gds: final_lp katydid_pcu -> $@"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(FINAL_LP_TOP_DIR)/6_final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS) $(FINAL_LP_SLICE_DIR)/pcu_slice.lef" \
	  -rd gds="$(GDS_CELLS) $(FINAL_LP_SLICE_DIR)/6_final.gds" -rd empty='$(GDS_EMPTY)' \
	  > $(PNR_DIR)/logs/final_lp_katydid_pcu/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/final_lp_katydid_pcu/gds.log; rm -f $@.inputs; exit 1; }
	@grep -h '^gds:' $(PNR_DIR)/logs/final_lp_katydid_pcu/gds.log | tail -n 3

# The placed final_lp levels against the floorplan, scan and spare targets. Both levels take their spares
# before placement, and the top's must reach its channel cells too.
.PHONY: check-floorplan-final-lp check-floorplan-final-lp-slice check-floorplan-final-lp-top
check-floorplan-final-lp:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan-final-lp-slice || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final-lp-top || status=1; \
	exit $$status

# $(call final_lp_floorplan_check,LEVEL,DEF,LOG,ENVIRONMENT)
define final_lp_floorplan_check
	@mkdir -p $(PNR_DIR)/logs
	@echo "check_floorplan: final_lp $(1)"
	@status=0; \
	LEVEL=$(1) CHECK_REVISION=final_lp CHECK_DEF=$(2) SLICE_LEF=$(FINAL_LP_SLICE_DIR)/pcu_slice.lef FLOW_HOME=$(FLOW_HOME) $(4) \
	  $(OPEN_LAYOUT) -no_splash -exit scripts/check_floorplan.tcl > $(3) 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|NOTE|check_floorplan)' $(3) || { tail -n 5 $(3); status=1; }; \
	exit $$status
endef

check-floorplan-final-lp-slice: $(FINAL_LP_SLICE_DIR)/3_place.def
	$(call final_lp_floorplan_check,pcu_slice,$<,$(PNR_DIR)/logs/check_floorplan_final_lp_slice.log,)

check-floorplan-final-lp-top: $(FINAL_LP_TOP_DIR)/3_place.def $(FINAL_LP_SLICE_DIR)/pcu_slice.lef
	$(call final_lp_floorplan_check,katydid_pcu,$<,$(PNR_DIR)/logs/check_floorplan_final_lp_top.log,)

$(FINAL_LP_SLICE_DIR)/3_place.def: $(FINAL_LP_SLICE_DIR)/3_place.odb ;
$(FINAL_LP_TOP_DIR)/3_place.def: $(FINAL_LP_TOP_DIR)/3_place.odb ;

# The final_lp levels' abstracts against the base's: outline and every pin equal, obstructions aside,
# since the routing inside differs
FINAL_LP_ABSTRACT_DIR := $(FINAL_LP_DIR)/abstract
.PHONY: check-final-lp-abstract check-final-lp-abstract-changed

# $(call final_lp_abstract_compare,NAME,BASE_LEF,FINAL_LP_LEF)
define final_lp_abstract_compare
	@mkdir -p $(FINAL_LP_ABSTRACT_DIR)
	@python3 scripts/lef_blocks.py --pins $(2) > $(FINAL_LP_ABSTRACT_DIR)/$(1).base.lef
	@python3 scripts/lef_blocks.py --pins $(3) > $(FINAL_LP_ABSTRACT_DIR)/$(1).final_lp.lef
	@if diff $(FINAL_LP_ABSTRACT_DIR)/$(1).base.lef $(FINAL_LP_ABSTRACT_DIR)/$(1).final_lp.lef > $(FINAL_LP_ABSTRACT_DIR)/$(1).diff; then \
	  echo "check-final-lp-abstract: PASS, $(1): outline and $$(grep -c '^  PIN ' $(FINAL_LP_ABSTRACT_DIR)/$(1).final_lp.lef) pins equal the base's"; \
	else \
	  echo "check-final-lp-abstract: FAIL, $(1): the abstract differs from the base's:"; head -n 10 $(FINAL_LP_ABSTRACT_DIR)/$(1).diff; exit 1; \
	fi
endef

check-final-lp-abstract: $(SLICE_DIR)/pcu_slice.lef $(FINAL_LP_SLICE_DIR)/pcu_slice.lef $(TOP_DIR)/katydid_pcu.lef \
    $(FINAL_LP_TOP_DIR)/katydid_pcu.lef
	$(call final_lp_abstract_compare,pcu_slice,$(SLICE_DIR)/pcu_slice.lef,$(FINAL_LP_SLICE_DIR)/pcu_slice.lef)
	$(call final_lp_abstract_compare,katydid_pcu,$(TOP_DIR)/katydid_pcu.lef,$(FINAL_LP_TOP_DIR)/katydid_pcu.lef)

# The comparison must refuse a final_lp slice abstract with one pin shape moved by one track
check-final-lp-abstract-changed: $(SLICE_DIR)/pcu_slice.lef $(FINAL_LP_SLICE_DIR)/pcu_slice.lef
	@mkdir -p $(FINAL_LP_ABSTRACT_DIR)/negative
	@awk 'BEGIN { moved = 0 } /^  PIN / { pin = 1 } pin && !moved && /^ *RECT / { $$3 = sprintf("%.3f", $$3 + 0.144); \
	  $$5 = sprintf("%.3f", $$5 + 0.144); moved = 1; print "        " $$0; next } { print }' \
	  $(FINAL_LP_SLICE_DIR)/pcu_slice.lef > $(FINAL_LP_ABSTRACT_DIR)/negative/pcu_slice.lef
	@! cmp -s $(FINAL_LP_SLICE_DIR)/pcu_slice.lef $(FINAL_LP_ABSTRACT_DIR)/negative/pcu_slice.lef \
	  || { echo "check-final-lp-abstract-changed: could not move a pin"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory check-final-lp-abstract-slice-only FINAL_LP_NEGATIVE_LEF=$(FINAL_LP_ABSTRACT_DIR)/negative/pcu_slice.lef \
	  > $(FINAL_LP_ABSTRACT_DIR)/negative/check.log 2>&1 || status=$$?; \
	cat $(FINAL_LP_ABSTRACT_DIR)/negative/check.log | grep 'check-final-lp-abstract'; \
	if [ $$status -eq 0 ]; then echo "check-final-lp-abstract-changed: the check passed a moved pin"; exit 1; fi; \
	grep -q 'FAIL, pcu_slice' $(FINAL_LP_ABSTRACT_DIR)/negative/check.log \
	  || { echo "check-final-lp-abstract-changed: the check failed for another reason"; exit 1; }; \
	echo "check-final-lp-abstract-changed: the check refused a moved pin, as it should"

.PHONY: check-final-lp-abstract-slice-only
check-final-lp-abstract-slice-only:
	$(call final_lp_abstract_compare,pcu_slice,$(SLICE_DIR)/pcu_slice.lef,$(FINAL_LP_NEGATIVE_LEF))

# The final_lp revision's testbench at 943 ps, on its patched sources
.PHONY: bench-final-lp bench-slice-final-lp bench-top-final-lp
bench-final-lp: bench-slice-final-lp bench-top-final-lp

bench-slice-final-lp: final-lp-src final-designs
	signoff run signoff/pcu_slice_final_lp.toml --only $(FINAL_BENCH_CHECKS)

bench-top-final-lp: final-lp-src final-designs
	signoff run signoff/katydid_pcu_final_lp.toml --only $(FINAL_BENCH_CHECKS)

# Pictures of the final_lp revision's routed levels, and of the final_m2 and final_lp slices' clock
# trees, cut to 16 colors like the others
.PHONY: pictures-final-lp
pictures-final-lp: runs/pcu_slice_final_lp_routed.png runs/katydid_pcu_final_lp_routed.png \
  runs/pcu_slice_final_m2_clock.png runs/pcu_slice_final_lp_clock.png

# $(call final_lp_picture,LEVEL,DEF,PICTURE[,ENVIRONMENT])
define final_lp_picture
	@mkdir -p $(PNR_DIR)/logs/final_lp_$(1)
	LEVEL=$(1) PICTURE_DEF=$(2) PICTURE_FILE=$(3) PICTURE_WIDTH=480 SLICE_LEF=$(FINAL_LP_SLICE_DIR)/pcu_slice.lef \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen $(4) \
	  $(OPEN_LAYOUT) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/final_lp_$(1)/picture_$(notdir $(3)).log 2>&1
	$(IMAGE_CONVERT) $(3) -colors 16 $(3)
endef

# The final_m2 slices are final_m1's
runs/pcu_slice_final_m2_clock.png: $(FINAL_M1_SLICE_DIR)/6_final.def flow/picture.tcl
	$(call final_lp_picture,pcu_slice,$<,$@,PICTURE_CLOCK=1)

runs/pcu_slice_final_lp_clock.png: $(FINAL_LP_SLICE_DIR)/6_final.def flow/picture.tcl
	$(call final_lp_picture,pcu_slice,$<,$@,PICTURE_CLOCK=1)

runs/pcu_slice_final_lp_routed.png: $(FINAL_LP_SLICE_DIR)/6_final.def flow/picture.tcl
	$(call final_lp_picture,pcu_slice,$<,$@)

runs/katydid_pcu_final_lp_routed.png: $(FINAL_LP_TOP_DIR)/6_final.def $(FINAL_LP_SLICE_DIR)/pcu_slice.lef flow/picture.tcl
	$(call final_lp_picture,katydid_pcu,$<,$@)
