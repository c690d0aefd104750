# Revision base_m1: the base with the time-of-day settle fix, for the bring-up boards. Its top is
# synthesized from the patched base sources and laid out afresh in the base top's floorplan, outline
# and pins, on the base slices' views, with the base's settings. The slices are the base's.
# Included by the Makefile after eco/eco.mk and flow/pnr.mk.

$(if $(BASE_M1_SRC),,$(error flow/base_m1.mk must be included after eco/eco.mk))

BASE_M1_DIR := build/base_m1
BASE_M1_TOP_DIR := $(BASE_M1_DIR)/katydid_pcu
BASE_M1_TOP_RTL = $(patsubst rtl/%,$(BASE_M1_SRC)/rtl/%,$(TOP_RTL))

# $(call base_m1_stage,SCRIPT,ENVIRONMENT)
define base_m1_stage
	@mkdir -p $(PNR_DIR)/logs/base_m1_katydid_pcu
	@echo "layout: base_m1 katydid_pcu $(1)"
	@LEVEL=katydid_pcu NETLIST=$(BASE_M1_TOP_DIR)/synth.v SDC=$(TOP_SDC) RESULTS_DIR=$(BASE_M1_TOP_DIR) \
	  REPORTS_DIR=$(PNR_DIR)/reports/base_m1_katydid_pcu SLICE_DIR=$(SLICE_DIR) THREADS=$(PNR_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) $(2) \
	  taskset -c $(PNR_CPUS) $(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/logs/base_m1_katydid_pcu/$(1).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/base_m1_katydid_pcu/$(1).log; rm -f $@.inputs; exit 1; }
	@grep -h '^floorplan:\|^scan: chain\|^3_4_repair_timing:\|^clock:\|^4_2_\|^5_2_\|^5_3_\|^eco:\|^6_final:' \
	  $(PNR_DIR)/logs/base_m1_katydid_pcu/$(1).log || true
endef

# $(call base_m1_view,CORNER)
define base_m1_view
	@echo "layout: base_m1 katydid_pcu views at $(1)"
	@mkdir -p $(PNR_DIR)/logs/base_m1_katydid_pcu
	@LEVEL=katydid_pcu SDC=$(TOP_SDC) RESULTS_DIR=$(BASE_M1_TOP_DIR) REPORTS_DIR=$(PNR_DIR)/reports/base_m1_katydid_pcu \
	  SLICE_DIR=$(SLICE_DIR) THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$(1) VIEW_STAGE=6_final \
	  taskset -c $(PNR_CPUS) $(PNR_RUN) flow/views.tcl > $(PNR_DIR)/logs/base_m1_katydid_pcu/views_$(1).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/base_m1_katydid_pcu/views_$(1).log; rm -f $@.inputs; exit 1; }

endef

.PHONY: synth-top-base-m1 place-top-base-m1 gds-top-base-m1 top-views-base-m1 revision-base-m1

synth-top-base-m1: $(BASE_M1_TOP_DIR)/synth.v
place-top-base-m1: $(BASE_M1_TOP_DIR)/3_place.odb
gds-top-base-m1: $(BASE_M1_TOP_DIR)/6_final.gds
top-views-base-m1: $(BASE_M1_TOP_DIR)/katydid_pcu.lef
revision-base-m1: gds-top-base-m1 top-views-base-m1

# Synthesis of the patched top, as the base top's
$(BASE_M1_TOP_DIR)/synth.inputs: $(BASE_M1_SOURCES) FORCE
	$(call stamp,$@,$(BASE_M1_TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(SYNTH_SETTINGS))

$(BASE_M1_TOP_DIR)/synth.v: $(BASE_M1_TOP_DIR)/synth.inputs
	@rm -f $@
	$(call synthesize,katydid_pcu,$(BASE_M1_TOP_DIR)/synth,$@,$(BASE_M1_TOP_RTL),$(TOP_SDC),pcu_slice,rst_core_n rst_tod_n)

# The base top's pins, which the floorplan replays
$(eval $(call content_rule,$(BASE_M1_TOP_DIR)/frozen.tcl,$(TOP_DIR)/6_final.odb flow/freeze.tcl $(FLOW_COMMON)))
$(BASE_M1_TOP_DIR)/frozen.tcl:
	$(call base_m1_stage,freeze,FREEZE_DB=$(TOP_DIR)/6_final.odb FREEZE_FILE=$@)

$(eval $(call content_rule,$(BASE_M1_TOP_DIR)/2_floorplan.odb,$(BASE_M1_TOP_DIR)/synth.v $(BASE_M1_TOP_DIR)/frozen.tcl \
  $(TOP_SDC) $(SLICE_VIEWS) flow/top_floorplan.tcl flow/top_grid.tcl flow/top_geometry.tcl $(FLOW_COMMON)))
$(BASE_M1_TOP_DIR)/2_floorplan.odb:
	$(call base_m1_stage,top_floorplan,FROZEN_FLOORPLAN=$(BASE_M1_TOP_DIR)/frozen.tcl)

$(eval $(call content_rule,$(BASE_M1_TOP_DIR)/3_place.odb,$(BASE_M1_TOP_DIR)/2_floorplan.odb flow/place.tcl \
  flow/top_geometry.tcl $(FLOW_COMMON)))
$(BASE_M1_TOP_DIR)/3_place.odb:
	$(call base_m1_stage,place)

$(eval $(call content_rule,$(BASE_M1_TOP_DIR)/4_cts.odb,$(BASE_M1_TOP_DIR)/3_place.odb flow/cts.tcl flow/clock.tcl \
  $(SLICE_VIEWS) $(FLOW_COMMON)))
$(BASE_M1_TOP_DIR)/4_cts.odb:
	$(call base_m1_stage,cts)

$(eval $(call content_rule,$(BASE_M1_TOP_DIR)/5_groute.odb,$(BASE_M1_TOP_DIR)/4_cts.odb flow/groute.tcl $(FLOW_COMMON)))
$(BASE_M1_TOP_DIR)/5_groute.odb:
	$(call base_m1_stage,groute)

$(eval $(call content_rule,$(BASE_M1_TOP_DIR)/5_route.odb,$(BASE_M1_TOP_DIR)/5_groute.odb flow/droute.tcl $(FLOW_COMMON)))
$(BASE_M1_TOP_DIR)/5_route.odb:
	$(call base_m1_stage,droute)

$(eval $(call content_rule,$(BASE_M1_TOP_DIR)/5_eco.odb,$(BASE_M1_TOP_DIR)/5_route.odb flow/eco.tcl $(FLOW_COMMON)))
$(BASE_M1_TOP_DIR)/5_eco.odb:
	$(call base_m1_stage,eco)

$(eval $(call content_rule,$(BASE_M1_TOP_DIR)/6_final.odb,$(BASE_M1_TOP_DIR)/5_eco.odb flow/final.tcl $(FLOW_COMMON)))
$(BASE_M1_TOP_DIR)/6_final.odb:
	$(call base_m1_stage,final)

$(BASE_M1_TOP_DIR)/3_place.def: $(BASE_M1_TOP_DIR)/3_place.odb ;
$(BASE_M1_TOP_DIR)/6_final.def $(BASE_M1_TOP_DIR)/6_final.v $(BASE_M1_TOP_DIR)/6_final.spef: $(BASE_M1_TOP_DIR)/6_final.odb ;

$(eval $(call content_rule,$(BASE_M1_TOP_DIR)/katydid_pcu.lef,$(BASE_M1_TOP_DIR)/6_final.odb $(BASE_M1_TOP_DIR)/6_final.spef \
  flow/views.tcl $(TOP_SDC) $(SLICE_VIEWS) $(FLOW_COMMON)))
$(BASE_M1_TOP_DIR)/katydid_pcu.lef:
	$(foreach corner,SS TT FF,$(call base_m1_view,$(corner)))

$(BASE_M1_TOP_DIR)/katydid_pcu.ss.lib $(BASE_M1_TOP_DIR)/katydid_pcu.tt.lib $(BASE_M1_TOP_DIR)/katydid_pcu.ff.lib: \
  $(BASE_M1_TOP_DIR)/katydid_pcu.lef ;

# GDS: the kit's cells and the base slice's own GDS
$(eval $(call content_rule,$(BASE_M1_TOP_DIR)/6_final.gds,$(BASE_M1_TOP_DIR)/6_final.def $(SLICE_DIR)/6_final.gds \
  $(SLICE_DIR)/pcu_slice.lef flow/gds.py))
$(BASE_M1_TOP_DIR)/6_final.gds:
	@mkdir -p $(PNR_DIR)/logs/base_m1_katydid_pcu
	@echo "gds: base_m1 katydid_pcu -> $@"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(BASE_M1_TOP_DIR)/6_final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS) $(SLICE_DIR)/pcu_slice.lef" \
	  -rd gds="$(GDS_CELLS) $(SLICE_DIR)/6_final.gds" -rd empty='$(GDS_EMPTY)' \
	  > $(PNR_DIR)/logs/base_m1_katydid_pcu/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/base_m1_katydid_pcu/gds.log; rm -f $@.inputs; exit 1; }
	@grep -h '^gds:' $(PNR_DIR)/logs/base_m1_katydid_pcu/gds.log | tail -n 3

# The placed base_m1 top against the base's floorplan and scan targets
.PHONY: check-floorplan-base-m1-top check-base-m1-abstract
check-floorplan-base-m1-top: $(BASE_M1_TOP_DIR)/3_place.def $(SLICE_DIR)/pcu_slice.lef
	@mkdir -p $(PNR_DIR)/logs
	@echo "check_floorplan: base_m1 katydid_pcu"
	@status=0; \
	LEVEL=katydid_pcu CHECK_DEF=$< SLICE_LEF=$(SLICE_DIR)/pcu_slice.lef FLOW_HOME=$(FLOW_HOME) \
	  $(OPEN_LAYOUT) -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_floorplan_base_m1_top.log 2>&1 \
	  || status=1; \
	grep -E '^(PASS|FAIL|NOTE|check_floorplan)' $(PNR_DIR)/logs/check_floorplan_base_m1_top.log \
	  || { tail -n 5 $(PNR_DIR)/logs/check_floorplan_base_m1_top.log; status=1; }; \
	exit $$status

# The top keeps the base's outline and pins: its abstract against the base top's
check-base-m1-abstract: $(TOP_DIR)/katydid_pcu.lef $(BASE_M1_TOP_DIR)/katydid_pcu.lef
	@mkdir -p $(BASE_M1_DIR)/abstract
	@python3 scripts/lef_blocks.py --pins $(TOP_DIR)/katydid_pcu.lef > $(BASE_M1_DIR)/abstract/base.lef
	@python3 scripts/lef_blocks.py --pins $(BASE_M1_TOP_DIR)/katydid_pcu.lef > $(BASE_M1_DIR)/abstract/base_m1.lef
	@if diff $(BASE_M1_DIR)/abstract/base.lef $(BASE_M1_DIR)/abstract/base_m1.lef > $(BASE_M1_DIR)/abstract/diff.txt; then \
	  echo "check-base-m1-abstract: PASS, outline and $$(grep -c '^  PIN ' $(BASE_M1_DIR)/abstract/base_m1.lef) pins equal the base top's"; \
	else \
	  echo "check-base-m1-abstract: FAIL, the abstract differs from the base top's:"; head -n 10 $(BASE_M1_DIR)/abstract/diff.txt; exit 1; \
	fi

# Picture of the routed base_m1 top
.PHONY: pictures-base-m1
pictures-base-m1: runs/katydid_pcu_base_m1_routed.png

runs/katydid_pcu_base_m1_routed.png: $(BASE_M1_TOP_DIR)/6_final.def $(SLICE_DIR)/pcu_slice.lef flow/picture.tcl
	@mkdir -p $(PNR_DIR)/logs/base_m1_katydid_pcu
	LEVEL=katydid_pcu PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=480 SLICE_LEF=$(SLICE_DIR)/pcu_slice.lef \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPEN_LAYOUT) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/base_m1_katydid_pcu/picture_routed.log 2>&1
	$(IMAGE_CONVERT) $@ -colors 16 $@
