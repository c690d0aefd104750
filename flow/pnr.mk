# Layout through placement for the slice and the top; included by the Makefile after tools/tools.mk

PNR_THREADS ?= 8
PNR_CPUS ?= 7-14
PNR_DIR := build/pnr
SLICE_DIR ?= build/pcu_slice
TOP_DIR ?= build/katydid_pcu
SLICE_NETLIST ?= $(SLICE_DIR)/synth.v
TOP_NETLIST ?= $(TOP_DIR)/synth.v
SLICE_PLACED_DEF := $(SLICE_DIR)/3_place.def
SLICE_PLACED_NETLIST := $(SLICE_DIR)/3_place.v
OPEN_LAYOUT ?= openroad
IMAGE_CONVERT ?= convert
KLAYOUT ?= klayout

FLOW_COMMON := flow/settings.tcl flow/units.tcl flow/load.tcl flow/scan.tcl flow/keepout.tcl
SLICE_SDC ?= constraints/pcu_slice.func.sdc
TOP_SDC ?= constraints/katydid_pcu.func.sdc

# $(call pnr_stage,LEVEL,SCRIPT,NETLIST,SDC)
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs/$(1)
	@echo "layout: $(1) $(2)"
	@LEVEL=$(1) NETLIST=$(3) SDC=$(4) RESULTS_DIR=build/$(1) REPORTS_DIR=$(PNR_DIR)/reports/$(1) \
	  SLICE_DIR=$(SLICE_DIR) THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  taskset -c $(PNR_CPUS) $(PNR_RUN) flow/$(2).tcl \
	  > $(PNR_DIR)/logs/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/$(1)/$(2).log; rm -f $@.inputs; exit 1; }
	@grep -h '^floorplan:\|^scan: chain\|^3_4_repair_timing:\|^4_groute:\|^groute:\|^clock:\|^4_2_\|^5_2_\|^5_3_\|^eco:\|^6_final:' \
	  $(PNR_DIR)/logs/$(1)/$(2).log || true
endef

.PHONY: floorplan-slice place-slice slice-views floorplan-top place-top groute-top check-floorplan pictures

floorplan-slice: $(SLICE_DIR)/2_floorplan.odb
place-slice: $(SLICE_DIR)/3_place.odb
slice-views: $(SLICE_DIR)/pcu_slice.lef
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/3_place.odb
groute-top: $(TOP_DIR)/4_groute.odb

# Every stage follows its inputs' content through a stamp (content_rule in the Makefile).
$(eval $(call content_rule,$(SLICE_DIR)/2_floorplan.odb,$(SLICE_NETLIST) $(SLICE_SDC) flow/slice_floorplan.tcl \
  flow/slice_grid.tcl $(FLOW_COMMON)))
$(SLICE_DIR)/2_floorplan.odb:
	$(call pnr_stage,pcu_slice,slice_floorplan,$(SLICE_NETLIST),$(SLICE_SDC))

$(eval $(call content_rule,$(SLICE_DIR)/3_place.odb,$(SLICE_DIR)/2_floorplan.odb flow/place.tcl $(FLOW_COMMON)))
$(SLICE_DIR)/3_place.odb:
	$(call pnr_stage,pcu_slice,place,$(SLICE_NETLIST),$(SLICE_SDC))

# The top is laid out on views of the routed slice. SLICE_VIEW_STAGE=3_place
# gives views of the placed slice for an early look at the top, and the stamp
# of the views holds the stage, so that a change either way rebuilds them.
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_INPUTS = $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb $(wildcard $(SLICE_DIR)/$(SLICE_VIEW_STAGE).spef)

# One session a corner: with several loaded, every view gets the slow clock-to-output.
# $(call level_view,LEVEL,STAGE,CORNER)
define level_view
	@echo "layout: $(1) views at $(3) from $(2)"
	@mkdir -p $(PNR_DIR)/logs/$(1)
	@LEVEL=$(1) SDC=constraints/$(1).func.sdc RESULTS_DIR=build/$(1) REPORTS_DIR=$(PNR_DIR)/reports/$(1) \
	  SLICE_DIR=$(SLICE_DIR) THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$(3) VIEW_STAGE=$(2) \
	  taskset -c $(PNR_CPUS) $(PNR_RUN) flow/views.tcl > $(PNR_DIR)/logs/$(1)/views_$(3).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/$(1)/views_$(3).log; rm -f $@.inputs; exit 1; }

endef

$(eval $(call content_rule,$(SLICE_DIR)/pcu_slice.lef,$(SLICE_VIEW_INPUTS) flow/views.tcl $(SLICE_SDC) $(FLOW_COMMON),\
  $(SLICE_VIEW_STAGE)))
$(SLICE_DIR)/pcu_slice.lef:
	$(foreach corner,SS TT FF,$(call level_view,pcu_slice,$(SLICE_VIEW_STAGE),$(corner)))

SLICE_VIEWS := $(addprefix $(SLICE_DIR)/pcu_slice.,lef ss.lib tt.lib ff.lib)

$(eval $(call content_rule,$(TOP_DIR)/2_floorplan.odb,$(TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEWS) flow/top_floorplan.tcl \
  flow/top_grid.tcl flow/top_geometry.tcl $(FLOW_COMMON)))
$(TOP_DIR)/2_floorplan.odb:
	$(call pnr_stage,katydid_pcu,top_floorplan,$(TOP_NETLIST),$(TOP_SDC))

$(eval $(call content_rule,$(TOP_DIR)/3_place.odb,$(TOP_DIR)/2_floorplan.odb flow/place.tcl flow/top_geometry.tcl \
  $(FLOW_COMMON)))
$(TOP_DIR)/3_place.odb:
	$(call pnr_stage,katydid_pcu,place,$(TOP_NETLIST),$(TOP_SDC))

$(eval $(call content_rule,$(TOP_DIR)/4_groute.odb,$(TOP_DIR)/3_place.odb flow/top_groute.tcl $(FLOW_COMMON)))
$(TOP_DIR)/4_groute.odb:
	$(call pnr_stage,katydid_pcu,top_groute,$(TOP_NETLIST),$(TOP_SDC))

# Each stage writes its DEF and netlist with its database
$(SLICE_DIR)/3_place.def $(SLICE_DIR)/3_place.v: $(SLICE_DIR)/3_place.odb ;
$(SLICE_DIR)/pcu_slice.ss.lib $(SLICE_DIR)/pcu_slice.tt.lib $(SLICE_DIR)/pcu_slice.ff.lib: $(SLICE_DIR)/pcu_slice.lef ;
$(TOP_DIR)/3_place.def: $(TOP_DIR)/3_place.odb ;

# A level whose placement is missing fails its check
# $(call check_level,LEVEL)
define check_level
	@mkdir -p $(PNR_DIR)/logs
	@echo "check_floorplan: $(1)"
	@status=0; \
	LEVEL=$(1) CHECK_DEF=build/$(1)/3_place.def SLICE_LEF=$(SLICE_DIR)/pcu_slice.lef FLOW_HOME=$(FLOW_HOME) \
	  $(OPEN_LAYOUT) -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_floorplan_$(1).log 2>&1 \
	  || status=1; \
	grep -E '^(PASS|FAIL|check_floorplan)' $(PNR_DIR)/logs/check_floorplan_$(1).log \
	  || { tail -n 5 $(PNR_DIR)/logs/check_floorplan_$(1).log; status=1; }; \
	exit $$status
endef

.PHONY: check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	$(call check_level,pcu_slice)

check-floorplan-top:
	$(call check_level,katydid_pcu)

check-floorplan:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan-slice || status=1; \
	$(MAKE) --no-print-directory check-floorplan-top || status=1; \
	exit $$status

# The check must fail on a placed slice whose die is one site wider than the
# frozen outline.
.PHONY: check-floorplan-changed-outline
check-floorplan-changed-outline: $(SLICE_DIR)/3_place.def
	@mkdir -p $(PNR_DIR)/negative
	@sed -e 's/^DIEAREA ( 0 0 ) ( 89856 98280 ) ;/DIEAREA ( 0 0 ) ( 89910 98280 ) ;/' $< > $(PNR_DIR)/negative/changed_outline.def
	@grep -q '^DIEAREA ( 0 0 ) ( 89910 98280 ) ;' $(PNR_DIR)/negative/changed_outline.def \
	  || { echo "check-floorplan-changed-outline: could not change the outline"; exit 1; }
	@LEVEL=pcu_slice CHECK_DEF=$(PNR_DIR)/negative/changed_outline.def FLOW_HOME=$(FLOW_HOME) \
	  $(OPEN_LAYOUT) -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_floorplan_changed.log 2>&1 \
	  && { echo "check-floorplan-changed-outline: the check passed a changed outline"; exit 1; } || true
	@grep '^FAIL  outline' $(PNR_DIR)/logs/check_floorplan_changed.log \
	  || { echo "check-floorplan-changed-outline: no outline failure"; tail -n 5 $(PNR_DIR)/logs/check_floorplan_changed.log; exit 1; }

pictures: runs/pcu_slice_placed.png runs/katydid_pcu_placed.png runs/pcu_slice_routed.png runs/katydid_pcu_routed.png

# The picture is cut to 16 colors to keep it small in the repository
runs/%_placed.png: build/%/3_place.def flow/picture.tcl
	@mkdir -p $(PNR_DIR)/logs/$*
	LEVEL=$* PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=480 SLICE_LEF=$(SLICE_DIR)/pcu_slice.lef \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPEN_LAYOUT) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/$*/picture.log 2>&1
	$(IMAGE_CONVERT) $@ -colors 16 $@

runs/%_routed.png: build/%/6_final.def flow/picture.tcl
	@mkdir -p $(PNR_DIR)/logs/$*
	LEVEL=$* PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=480 SLICE_LEF=$(SLICE_DIR)/pcu_slice.lef \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPEN_LAYOUT) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/$*/picture_routed.log 2>&1
	$(IMAGE_CONVERT) $@ -colors 16 $@

# Clock tree, routing and GDS for both levels
.PHONY: cts-slice groute-slice route-slice eco-slice final-slice gds-slice cts-top route-top eco-top final-top gds-top

cts-slice: $(SLICE_DIR)/4_cts.odb
groute-slice: $(SLICE_DIR)/5_groute.odb
route-slice: $(SLICE_DIR)/5_route.odb
eco-slice: $(SLICE_DIR)/5_eco.odb
final-slice: $(SLICE_DIR)/6_final.odb
gds-slice: $(SLICE_DIR)/6_final.gds
cts-top: $(TOP_DIR)/4_cts.odb
route-top: $(TOP_DIR)/5_route.odb
eco-top: $(TOP_DIR)/5_eco.odb
final-top: $(TOP_DIR)/6_final.odb
gds-top: $(TOP_DIR)/6_final.gds

# Both levels' later stages, with a stamp of each stage's inputs. The top's also hold the slice's
# views, which its timing reads.
$(TOP_DIR)/4_cts.odb.inputs: $(SLICE_VIEWS)

build/%/4_cts.odb: build/%/4_cts.odb.inputs
	$(call pnr_stage,$*,cts,build/$*/synth.v,constraints/$*.func.sdc)
build/%/4_cts.odb.inputs: build/%/3_place.odb flow/cts.tcl flow/clock.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

build/%/5_groute.odb: build/%/5_groute.odb.inputs
	$(call pnr_stage,$*,groute,build/$*/synth.v,constraints/$*.func.sdc)
build/%/5_groute.odb.inputs: build/%/4_cts.odb flow/groute.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

build/%/5_route.odb: build/%/5_route.odb.inputs
	$(call pnr_stage,$*,droute,build/$*/synth.v,constraints/$*.func.sdc)
build/%/5_route.odb.inputs: build/%/5_groute.odb flow/droute.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

build/%/5_eco.odb: build/%/5_eco.odb.inputs
	$(call pnr_stage,$*,eco,build/$*/synth.v,constraints/$*.func.sdc)
build/%/5_eco.odb.inputs: build/%/5_route.odb flow/eco.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

build/%/6_final.odb: build/%/6_final.odb.inputs
	$(call pnr_stage,$*,final,build/$*/synth.v,constraints/$*.func.sdc)
build/%/6_final.odb.inputs: build/%/5_eco.odb flow/final.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),)

build/%/6_final.def build/%/6_final.v build/%/6_final.spef: build/%/6_final.odb ;

# Stage outputs made by pattern rules are kept, never removed as intermediates
.SECONDARY:

# GDS: the kit's cells and, at the top, the slice's own GDS. The SRAMs have no
# drawn layout and stay empty cells.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x64 fakeram7_64x256 fakeram_256x128,$(PLATFORM_DIR)/lef/$(ram).lef)
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY = fakeram.*

# Private, so that the slice GDS that the top needs is not built with the top's lists
$(TOP_DIR)/6_final.gds: private GDS_LEFS += $(SLICE_DIR)/pcu_slice.lef
$(TOP_DIR)/6_final.gds: private GDS_CELLS += $(SLICE_DIR)/6_final.gds
$(TOP_DIR)/6_final.gds.inputs: $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/pcu_slice.lef

build/%/6_final.gds: build/%/6_final.gds.inputs
	@mkdir -p $(PNR_DIR)/logs/$*
	@echo "gds: $* -> $@"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=build/$*/6_final.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' \
	  > $(PNR_DIR)/logs/$*/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/$*/gds.log; rm -f $@.inputs; exit 1; }
	@grep -h '^gds:' $(PNR_DIR)/logs/$*/gds.log | tail -n 3
build/%/6_final.gds.inputs: build/%/6_final.def flow/gds.py FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(GDS_LEFS) $(GDS_CELLS))

# Views of the routed top for chip integration
.PHONY: top-views handoff
top-views: $(TOP_DIR)/katydid_pcu.lef

$(eval $(call content_rule,$(TOP_DIR)/katydid_pcu.lef,$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef flow/views.tcl \
  $(TOP_SDC) $(SLICE_VIEWS) $(FLOW_COMMON)))
$(TOP_DIR)/katydid_pcu.lef:
	$(foreach corner,SS TT FF,$(call level_view,katydid_pcu,6_final,$(corner)))

$(TOP_DIR)/katydid_pcu.ss.lib $(TOP_DIR)/katydid_pcu.tt.lib $(TOP_DIR)/katydid_pcu.ff.lib: $(TOP_DIR)/katydid_pcu.lef ;
