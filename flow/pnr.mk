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
	  || { tail -n 30 $(PNR_DIR)/logs/$(1)/$(2).log; exit 1; }
	@grep -h '^floorplan:\|^scan: chain\|^3_4_repair_timing:\|^4_groute:\|^groute:' $(PNR_DIR)/logs/$(1)/$(2).log || true
endef

.PHONY: floorplan-slice place-slice slice-views floorplan-top place-top groute-top check-floorplan pictures

floorplan-slice: $(SLICE_DIR)/2_floorplan.odb
place-slice: $(SLICE_DIR)/3_place.odb
slice-views: $(SLICE_DIR)/pcu_slice.lef
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/3_place.odb
groute-top: $(TOP_DIR)/4_groute.odb

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) flow/slice_floorplan.tcl flow/slice_grid.tcl $(FLOW_COMMON)
	$(call pnr_stage,pcu_slice,slice_floorplan,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/2_floorplan.odb flow/place.tcl $(FLOW_COMMON)
	$(call pnr_stage,pcu_slice,place,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_DIR)/pcu_slice.lef: $(SLICE_DIR)/3_place.odb flow/slice_views.tcl
	$(call pnr_stage,pcu_slice,slice_views,$(SLICE_NETLIST),$(SLICE_SDC))

$(TOP_DIR)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_DIR)/pcu_slice.lef $(SLICE_DIR)/pcu_slice.lib flow/top_floorplan.tcl \
    flow/top_grid.tcl flow/top_geometry.tcl $(FLOW_COMMON)
	$(call pnr_stage,katydid_pcu,top_floorplan,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_floorplan.odb flow/place.tcl flow/top_geometry.tcl $(FLOW_COMMON)
	$(call pnr_stage,katydid_pcu,place,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_DIR)/4_groute.odb: $(TOP_DIR)/3_place.odb flow/top_groute.tcl
	$(call pnr_stage,katydid_pcu,top_groute,$(TOP_NETLIST),$(TOP_SDC))

# Each stage writes its DEF and netlist with its database
$(SLICE_DIR)/3_place.def $(SLICE_DIR)/3_place.v: $(SLICE_DIR)/3_place.odb ;
$(SLICE_DIR)/pcu_slice.lib: $(SLICE_DIR)/pcu_slice.lef ;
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

pictures: runs/pcu_slice_placed.png runs/katydid_pcu_placed.png

# The picture is cut to 16 colors to keep it small in the repository
runs/%_placed.png: build/%/3_place.def flow/picture.tcl
	@mkdir -p $(PNR_DIR)/logs/$*
	LEVEL=$* PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=480 SLICE_LEF=$(SLICE_DIR)/pcu_slice.lef \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPEN_LAYOUT) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/$*/picture.log 2>&1
	$(IMAGE_CONVERT) $@ -colors 16 $@
