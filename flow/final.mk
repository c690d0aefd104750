# Final revision layout: the slice's new netlist in the base's frozen floorplan, and the top's timing
# ECO on the base's routed top with the final slice's views. Included by the Makefile after
# flow/pnr.mk and eco/eco.mk.

FINAL_DIR := build/final
FINAL_SRC_DIR ?= $(FINAL_DIR)/src
FINAL_SLICE_DIR := $(FINAL_DIR)/pcu_slice
FINAL_TOP_DIR := $(FINAL_DIR)/katydid_pcu
FINAL_SLICE_RTL = $(patsubst rtl/%,$(FINAL_SRC_DIR)/rtl/%,$(SLICE_RTL))

# $(call final_stage,LEVEL,SCRIPT,RESULTS,SLICE_VIEWS,ENVIRONMENT)
define final_stage
	@mkdir -p $(PNR_DIR)/logs/final_$(1)
	@echo "layout: final $(1) $(2)"
	@LEVEL=$(1) NETLIST=$(3)/synth.v SDC=constraints/$(1).func.sdc RESULTS_DIR=$(3) \
	  REPORTS_DIR=$(PNR_DIR)/reports/final_$(1) SLICE_DIR=$(4) THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) $(5) \
	  taskset -c $(PNR_CPUS) $(PNR_RUN) flow/$(2).tcl > $(PNR_DIR)/logs/final_$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/final_$(1)/$(2).log; rm -f $@.inputs; exit 1; }
	@grep -h '^floorplan:\|^freeze:\|^spares: [0-9]\|^scan: chain\|^3_4_repair_timing:\|^4_2_\|^5_2_\|^5_3_\|^eco:\|^6_final:' \
	  $(PNR_DIR)/logs/final_$(1)/$(2).log || true
endef

# $(call final_view,LEVEL,RESULTS,SLICE_VIEWS,CORNER)
define final_view
	@echo "layout: final $(1) views at $(4)"
	@mkdir -p $(PNR_DIR)/logs/final_$(1)
	@LEVEL=$(1) SDC=constraints/$(1).func.sdc RESULTS_DIR=$(2) REPORTS_DIR=$(PNR_DIR)/reports/final_$(1) \
	  SLICE_DIR=$(3) THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$(4) VIEW_STAGE=6_final \
	  taskset -c $(PNR_CPUS) $(PNR_RUN) flow/views.tcl > $(PNR_DIR)/logs/final_$(1)/views_$(4).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/final_$(1)/views_$(4).log; rm -f $@.inputs; exit 1; }

endef

.PHONY: synth-slice-final gds-slice-final slice-views-final gds-top-final top-views-final revision-final
.PHONY: check-floorplan-final check-final-abstract

synth-slice-final: $(FINAL_SLICE_DIR)/synth.v
gds-slice-final: $(FINAL_SLICE_DIR)/6_final.gds
slice-views-final: $(FINAL_SLICE_DIR)/pcu_slice.lef
gds-top-final: $(FINAL_TOP_DIR)/6_final.gds
top-views-final: $(FINAL_TOP_DIR)/katydid_pcu.lef
revision-final: gds-slice-final slice-views-final gds-top-final

# Synthesis of the patched slice
$(FINAL_SLICE_DIR)/synth.inputs: $(FINAL_SOURCES) FORCE
	$(call stamp,$@,$(FINAL_SLICE_RTL) $(SLICE_SDC) tools/synth.tcl,$(SYNTH_SETTINGS))

$(FINAL_SLICE_DIR)/synth.v: $(FINAL_SLICE_DIR)/synth.inputs
	@rm -f $@
	$(call synthesize,pcu_slice,$(FINAL_SLICE_DIR)/synth,$@,$(FINAL_SLICE_RTL),$(SLICE_SDC),,rst_core_n)

# Slice: the base's routed floorplan, then the usual stages, each following its inputs' content
$(eval $(call content_rule,$(FINAL_SLICE_DIR)/frozen.tcl,$(SLICE_DIR)/6_final.odb flow/freeze.tcl $(FLOW_COMMON)))
$(FINAL_SLICE_DIR)/frozen.tcl:
	$(call final_stage,pcu_slice,freeze,$(FINAL_SLICE_DIR),,FREEZE_DB=$(SLICE_DIR)/6_final.odb FREEZE_FILE=$@)

$(eval $(call content_rule,$(FINAL_SLICE_DIR)/2_floorplan.odb,$(FINAL_SLICE_DIR)/synth.v $(FINAL_SLICE_DIR)/frozen.tcl \
  $(SLICE_SDC) flow/slice_floorplan.tcl flow/slice_grid.tcl $(FLOW_COMMON)))
$(FINAL_SLICE_DIR)/2_floorplan.odb:
	$(call final_stage,pcu_slice,slice_floorplan,$(FINAL_SLICE_DIR),,FROZEN_FLOORPLAN=$(FINAL_SLICE_DIR)/frozen.tcl)

$(eval $(call content_rule,$(FINAL_SLICE_DIR)/3_place.odb,$(FINAL_SLICE_DIR)/2_floorplan.odb flow/place.tcl \
  flow/spares.tcl $(FLOW_COMMON)))
$(FINAL_SLICE_DIR)/3_place.odb:
	$(call final_stage,pcu_slice,place,$(FINAL_SLICE_DIR),,SPARES=1)

$(eval $(call content_rule,$(FINAL_SLICE_DIR)/4_cts.odb,$(FINAL_SLICE_DIR)/3_place.odb flow/cts.tcl flow/clock.tcl \
  $(FLOW_COMMON)))
$(FINAL_SLICE_DIR)/4_cts.odb:
	$(call final_stage,pcu_slice,cts,$(FINAL_SLICE_DIR))

$(eval $(call content_rule,$(FINAL_SLICE_DIR)/5_groute.odb,$(FINAL_SLICE_DIR)/4_cts.odb flow/groute.tcl $(FLOW_COMMON)))
$(FINAL_SLICE_DIR)/5_groute.odb:
	$(call final_stage,pcu_slice,groute,$(FINAL_SLICE_DIR))

$(eval $(call content_rule,$(FINAL_SLICE_DIR)/5_route.odb,$(FINAL_SLICE_DIR)/5_groute.odb flow/droute.tcl $(FLOW_COMMON)))
$(FINAL_SLICE_DIR)/5_route.odb:
	$(call final_stage,pcu_slice,droute,$(FINAL_SLICE_DIR))

$(eval $(call content_rule,$(FINAL_SLICE_DIR)/5_eco.odb,$(FINAL_SLICE_DIR)/5_route.odb flow/eco.tcl $(FLOW_COMMON)))
$(FINAL_SLICE_DIR)/5_eco.odb:
	$(call final_stage,pcu_slice,eco,$(FINAL_SLICE_DIR))

$(eval $(call content_rule,$(FINAL_SLICE_DIR)/6_final.odb,$(FINAL_SLICE_DIR)/5_eco.odb flow/final.tcl $(FLOW_COMMON)))
$(FINAL_SLICE_DIR)/6_final.odb:
	$(call final_stage,pcu_slice,final,$(FINAL_SLICE_DIR))

$(eval $(call content_rule,$(FINAL_SLICE_DIR)/pcu_slice.lef,$(FINAL_SLICE_DIR)/6_final.odb $(FINAL_SLICE_DIR)/6_final.spef \
  flow/views.tcl $(SLICE_SDC) $(FLOW_COMMON)))
$(FINAL_SLICE_DIR)/pcu_slice.lef:
	$(foreach corner,SS TT FF,$(call final_view,pcu_slice,$(FINAL_SLICE_DIR),,$(corner)))

$(FINAL_SLICE_DIR)/pcu_slice.ss.lib $(FINAL_SLICE_DIR)/pcu_slice.tt.lib $(FINAL_SLICE_DIR)/pcu_slice.ff.lib: \
  $(FINAL_SLICE_DIR)/pcu_slice.lef ;

# Top: the base's routed top on the final slice's views. Its netlist is the base's, since the
# change stays inside the slice.
$(eval $(call content_rule,$(FINAL_TOP_DIR)/synth.v,$(TOP_DIR)/synth.v))
$(FINAL_TOP_DIR)/synth.v:
	@mkdir -p $(dir $@)
	cp $(TOP_DIR)/synth.v $@

FINAL_SLICE_VIEWS := $(addprefix $(FINAL_SLICE_DIR)/pcu_slice.,lef ss.lib tt.lib ff.lib)

$(eval $(call content_rule,$(FINAL_TOP_DIR)/5_eco.odb,$(TOP_DIR)/6_final.odb $(FINAL_SLICE_VIEWS) $(FINAL_TOP_DIR)/synth.v \
  flow/eco.tcl flow/spares.tcl $(FLOW_COMMON)))
$(FINAL_TOP_DIR)/5_eco.odb:
	$(call final_stage,katydid_pcu,eco,$(FINAL_TOP_DIR),$(FINAL_SLICE_DIR),ECO_START=$(TOP_DIR)/6_final.odb SPARES=1)

$(eval $(call content_rule,$(FINAL_TOP_DIR)/6_final.odb,$(FINAL_TOP_DIR)/5_eco.odb flow/final.tcl $(FLOW_COMMON)))
$(FINAL_TOP_DIR)/6_final.odb:
	$(call final_stage,katydid_pcu,final,$(FINAL_TOP_DIR),$(FINAL_SLICE_DIR))

$(eval $(call content_rule,$(FINAL_TOP_DIR)/katydid_pcu.lef,$(FINAL_TOP_DIR)/6_final.odb $(FINAL_TOP_DIR)/6_final.spef \
  flow/views.tcl $(TOP_SDC) $(FINAL_SLICE_VIEWS) $(FLOW_COMMON)))
$(FINAL_TOP_DIR)/katydid_pcu.lef:
	$(foreach corner,SS TT FF,$(call final_view,katydid_pcu,$(FINAL_TOP_DIR),$(FINAL_SLICE_DIR),$(corner)))

$(FINAL_TOP_DIR)/katydid_pcu.ss.lib $(FINAL_TOP_DIR)/katydid_pcu.tt.lib $(FINAL_TOP_DIR)/katydid_pcu.ff.lib: \
  $(FINAL_TOP_DIR)/katydid_pcu.lef ;

$(FINAL_SLICE_DIR)/6_final.def $(FINAL_SLICE_DIR)/6_final.v $(FINAL_SLICE_DIR)/6_final.spef: $(FINAL_SLICE_DIR)/6_final.odb ;
$(FINAL_TOP_DIR)/6_final.def $(FINAL_TOP_DIR)/6_final.v $(FINAL_TOP_DIR)/6_final.spef: $(FINAL_TOP_DIR)/6_final.odb ;

# GDS
$(eval $(call content_rule,$(FINAL_SLICE_DIR)/6_final.gds,$(FINAL_SLICE_DIR)/6_final.def flow/gds.py))
$(FINAL_SLICE_DIR)/6_final.gds:
	@mkdir -p $(PNR_DIR)/logs/final_pcu_slice
	@echo "gds: final pcu_slice -> $@"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(FINAL_SLICE_DIR)/6_final.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' \
	  > $(PNR_DIR)/logs/final_pcu_slice/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/final_pcu_slice/gds.log; rm -f $@.inputs; exit 1; }
	@grep -h '^gds:' $(PNR_DIR)/logs/final_pcu_slice/gds.log | tail -n 3

$(eval $(call content_rule,$(FINAL_TOP_DIR)/6_final.gds,$(FINAL_TOP_DIR)/6_final.def $(FINAL_SLICE_DIR)/6_final.gds \
  $(FINAL_SLICE_DIR)/pcu_slice.lef flow/gds.py))
$(FINAL_TOP_DIR)/6_final.gds:
	@mkdir -p $(PNR_DIR)/logs/final_katydid_pcu
	@echo "gds: final katydid_pcu -> $@"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(FINAL_TOP_DIR)/6_final.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS) $(FINAL_SLICE_DIR)/pcu_slice.lef" -rd gds="$(GDS_CELLS) $(FINAL_SLICE_DIR)/6_final.gds" \
	  -rd empty='$(GDS_EMPTY)' \
	  > $(PNR_DIR)/logs/final_katydid_pcu/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/final_katydid_pcu/gds.log; rm -f $@.inputs; exit 1; }
	@grep -h '^gds:' $(PNR_DIR)/logs/final_katydid_pcu/gds.log | tail -n 3

# The placed final slice against the floorplan and scan targets, with the final revision's
# utilization band
check-floorplan-final: $(FINAL_SLICE_DIR)/3_place.def
	@mkdir -p $(PNR_DIR)/logs
	@echo "check_floorplan: final pcu_slice"
	@status=0; \
	LEVEL=pcu_slice CHECK_REVISION=final CHECK_DEF=$< FLOW_HOME=$(FLOW_HOME) \
	  $(OPEN_LAYOUT) -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_floorplan_final.log 2>&1 \
	  || status=1; \
	grep -E '^(PASS|FAIL|check_floorplan)' $(PNR_DIR)/logs/check_floorplan_final.log \
	  || { tail -n 5 $(PNR_DIR)/logs/check_floorplan_final.log; status=1; }; \
	exit $$status

# The routed final top against the floorplan, scan and spare targets. Its scan_en tree carries the
# clock tree's and repair's buffers by now, so the fanout of that tree is reported, not judged.
.PHONY: check-floorplan-final-top check-floorplan-final-missing-cluster
check-floorplan-final-top: $(FINAL_TOP_DIR)/5_eco.def $(FINAL_SLICE_DIR)/pcu_slice.lef
	@mkdir -p $(PNR_DIR)/logs
	@echo "check_floorplan: final katydid_pcu"
	@status=0; \
	LEVEL=katydid_pcu CHECK_REVISION=final CHECK_ROUTED=1 CHECK_DEF=$< SLICE_LEF=$(FINAL_SLICE_DIR)/pcu_slice.lef \
	  FLOW_HOME=$(FLOW_HOME) $(OPEN_LAYOUT) -no_splash -exit scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/logs/check_floorplan_final_top.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|NOTE|check_floorplan)' $(PNR_DIR)/logs/check_floorplan_final_top.log \
	  || { tail -n 5 $(PNR_DIR)/logs/check_floorplan_final_top.log; status=1; }; \
	exit $$status

# The spare check must fail on the final slice with one cluster taken out
check-floorplan-final-missing-cluster: $(FINAL_SLICE_DIR)/3_place.def
	@mkdir -p $(PNR_DIR)/logs
	@LEVEL=pcu_slice CHECK_REVISION=final CHECK_DROP_CLUSTER=3 CHECK_DEF=$< FLOW_HOME=$(FLOW_HOME) \
	  $(OPEN_LAYOUT) -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_floorplan_missing.log 2>&1 \
	  && { echo "check-floorplan-final-missing-cluster: the check passed a layout without cluster 3"; exit 1; } || true
	@grep '^FAIL  spares' $(PNR_DIR)/logs/check_floorplan_missing.log \
	  || { echo "check-floorplan-final-missing-cluster: no spare failure"; tail -n 5 $(PNR_DIR)/logs/check_floorplan_missing.log; exit 1; }

# The top is routed over and around the slices' abstract, so the final slice's must equal the base's
check-final-abstract: $(SLICE_DIR)/pcu_slice.lef $(FINAL_SLICE_DIR)/pcu_slice.lef
	@if diff <(grep -v '^#' $(SLICE_DIR)/pcu_slice.lef) <(grep -v '^#' $(FINAL_SLICE_DIR)/pcu_slice.lef) > /dev/null; then \
	  echo "check-final-abstract: PASS, the final slice's abstract equals the base's"; \
	else \
	  echo "check-final-abstract: FAIL, the abstracts differ:"; \
	  diff <(grep -v '^#' $(SLICE_DIR)/pcu_slice.lef) <(grep -v '^#' $(FINAL_SLICE_DIR)/pcu_slice.lef) | head -n 10; exit 1; \
	fi

# Pictures of the final revision's routed levels, cut to 16 colors like the base's
.PHONY: pictures-final
pictures-final: runs/pcu_slice_final_routed.png runs/katydid_pcu_final_routed.png

runs/pcu_slice_final_routed.png: $(FINAL_SLICE_DIR)/6_final.def flow/picture.tcl
	@mkdir -p $(PNR_DIR)/logs/final_pcu_slice
	LEVEL=pcu_slice PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=480 SLICE_LEF=$(FINAL_SLICE_DIR)/pcu_slice.lef \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPEN_LAYOUT) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/final_pcu_slice/picture_routed.log 2>&1
	$(IMAGE_CONVERT) $@ -colors 16 $@

runs/katydid_pcu_final_routed.png: $(FINAL_TOP_DIR)/6_final.def flow/picture.tcl
	@mkdir -p $(PNR_DIR)/logs/final_katydid_pcu
	LEVEL=katydid_pcu PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=480 SLICE_LEF=$(FINAL_SLICE_DIR)/pcu_slice.lef \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPEN_LAYOUT) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/final_katydid_pcu/picture_routed.log 2>&1
	$(IMAGE_CONVERT) $@ -colors 16 $@
