# Revision final_m2: the time-of-day settle fix as a metal-only ECO on final_m1's routed top, whose
# slices are final_m1's. Included by the Makefile after flow/final_m1.mk.

FINAL_M2_DIR := build/final_m2
FINAL_M2_TOP_DIR := $(FINAL_M2_DIR)/katydid_pcu
FINAL_M2_TOP_RTL = $(patsubst rtl/%,$(FINAL_M2_SRC)/rtl/%,$(TOP_RTL))
FINAL_M2_ECO_LAYERS ?= M2-M4

.PHONY: synth-top-final-m2 patch-top-final-m2 eco-top-final-m2 gds-top-final-m2 top-views-final-m2 revision-final-m2

synth-top-final-m2: $(FINAL_M2_TOP_DIR)/synth.v
patch-top-final-m2: $(FINAL_M2_TOP_DIR)/patch/patch.tcl
eco-top-final-m2: $(FINAL_M2_TOP_DIR)/6_final.odb
gds-top-final-m2: $(FINAL_M2_TOP_DIR)/6_final.gds
top-views-final-m2: $(FINAL_M2_TOP_DIR)/katydid_pcu.lef
revision-final-m2: gds-top-final-m2 top-views-final-m2

# Synthesis of the patched top, the reference of sign-off's equivalence check
$(FINAL_M2_TOP_DIR)/synth.inputs: $(FINAL_M2_SOURCES) FORCE
	$(call stamp,$@,$(FINAL_M2_TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(SYNTH_SETTINGS))

$(FINAL_M2_TOP_DIR)/synth.v: $(FINAL_M2_TOP_DIR)/synth.inputs
	@rm -f $@
	$(call synthesize,katydid_pcu,$(FINAL_M2_TOP_DIR)/synth,$@,$(FINAL_M2_TOP_RTL),$(TOP_SDC),pcu_slice,rst_core_n rst_tod_n)

# $(call m2_stage,SCRIPT,ENVIRONMENT)
define m2_stage
	@mkdir -p $(PNR_DIR)/logs/final_m2_katydid_pcu
	@echo "layout: final_m2 katydid_pcu $(1)"
	@LEVEL=katydid_pcu SDC=$(TOP_SDC) RESULTS_DIR=$(FINAL_M2_TOP_DIR) REPORTS_DIR=$(PNR_DIR)/reports/final_m2_katydid_pcu \
	  SLICE_DIR=$(FINAL_M1_SLICE_DIR) THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) $(2) \
	  taskset -c $(PNR_CPUS) $(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/logs/final_m2_katydid_pcu/$(1).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/final_m2_katydid_pcu/$(1).log; rm -f $@.inputs; exit 1; }
	@grep -h '^metal_eco:\|^6_final:\|DRT-0199.*Number of violations' $(PNR_DIR)/logs/final_m2_katydid_pcu/$(1).log \
	  | tail -n 12 || true
endef

# The patch: the settle counter and the gated capture, found by structure in the routed final_m1 top
$(eval $(call content_rule,$(FINAL_M2_TOP_DIR)/patch/patch.tcl,$(FINAL_M1_TOP_DIR)/6_final.v $(FINAL_M1_TOP_DIR)/6_final.def \
  $(FINAL_M1_SLICE_DIR)/pcu_slice.ss.lib eco/m2_patch.py eco/find_patch.py tools/tools.mk,$(FINAL_M2_ECO_LAYERS)))
$(FINAL_M2_TOP_DIR)/patch/patch.tcl:
	@mkdir -p $(dir $@)
	python3 eco/m2_patch.py --netlist $(FINAL_M1_TOP_DIR)/6_final.v --def $(FINAL_M1_TOP_DIR)/6_final.def \
	  --top-layer $(lastword $(subst -, ,$(FINAL_M2_ECO_LAYERS))) \
	  --liberty $(EQUIV_LIBERTY) $(FINAL_M1_SLICE_DIR)/pcu_slice.ss.lib --out $(dir $@)

# Metal fix on final_m1's routed top: the patch onto the spares nearest the crossing, the touched nets
# routed alone on the lowest layers with every other wire held, their routing spliced back
$(eval $(call content_rule,$(FINAL_M2_TOP_DIR)/5_1_patched.def,$(FINAL_M1_TOP_DIR)/6_final.odb \
  $(FINAL_M2_TOP_DIR)/patch/patch.tcl $(FINAL_M1_SLICE_DIR)/pcu_slice.lef flow/metal_eco.tcl $(FLOW_COMMON)))
$(FINAL_M2_TOP_DIR)/5_1_patched.def:
	$(call m2_stage,metal_eco,ECO_START=$(FINAL_M1_TOP_DIR)/6_final.odb PATCH_TCL=$(FINAL_M2_TOP_DIR)/patch/patch.tcl)

$(eval $(call content_rule,$(FINAL_M2_TOP_DIR)/5_2_held.def,$(FINAL_M2_TOP_DIR)/5_1_patched.def eco/route_split.py))
$(FINAL_M2_TOP_DIR)/5_2_held.def:
	python3 eco/route_split.py hold $(FINAL_M2_TOP_DIR)/5_1_patched.def --nets $(FINAL_M2_TOP_DIR)/eco_nets.txt \
	  --lef $(TECH_LEF) --out $@

$(eval $(call content_rule,$(FINAL_M2_TOP_DIR)/5_3_routed.def,$(FINAL_M2_TOP_DIR)/5_2_held.def \
  $(FINAL_M1_SLICE_DIR)/pcu_slice.lef flow/metal_route.tcl,$(FINAL_M2_ECO_LAYERS)))
$(FINAL_M2_TOP_DIR)/5_3_routed.def:
	$(call m2_stage,metal_route,HELD_DEF=$(FINAL_M2_TOP_DIR)/5_2_held.def ROUTED_DEF=$@ ECO_LAYERS=$(FINAL_M2_ECO_LAYERS))

$(eval $(call content_rule,$(FINAL_M2_TOP_DIR)/6_final.def,$(FINAL_M2_TOP_DIR)/5_3_routed.def \
  $(FINAL_M2_TOP_DIR)/5_1_patched.def eco/route_split.py))
$(FINAL_M2_TOP_DIR)/6_final.def:
	python3 eco/route_split.py splice $(FINAL_M2_TOP_DIR)/5_1_patched.def --routed $(FINAL_M2_TOP_DIR)/5_3_routed.def \
	  --nets $(FINAL_M2_TOP_DIR)/eco_nets.txt --out $@

$(eval $(call content_rule,$(FINAL_M2_TOP_DIR)/6_final.odb,$(FINAL_M2_TOP_DIR)/6_final.def $(FINAL_M1_SLICE_VIEWS) \
  flow/metal_final.tcl $(FLOW_COMMON)))
$(FINAL_M2_TOP_DIR)/6_final.odb:
	$(call m2_stage,metal_final)

$(FINAL_M2_TOP_DIR)/6_final.v $(FINAL_M2_TOP_DIR)/6_final.spef: $(FINAL_M2_TOP_DIR)/6_final.odb ;

$(eval $(call content_rule,$(FINAL_M2_TOP_DIR)/katydid_pcu.lef,$(FINAL_M2_TOP_DIR)/6_final.odb \
  $(FINAL_M2_TOP_DIR)/6_final.spef flow/views.tcl $(TOP_SDC) $(FINAL_M1_SLICE_VIEWS) $(FLOW_COMMON)))
$(FINAL_M2_TOP_DIR)/katydid_pcu.lef:
	$(foreach corner,SS TT FF,$(call final_view,katydid_pcu,$(FINAL_M2_TOP_DIR),$(FINAL_M1_SLICE_DIR),$(corner)))

$(FINAL_M2_TOP_DIR)/katydid_pcu.ss.lib $(FINAL_M2_TOP_DIR)/katydid_pcu.tt.lib $(FINAL_M2_TOP_DIR)/katydid_pcu.ff.lib: \
  $(FINAL_M2_TOP_DIR)/katydid_pcu.lef ;

$(eval $(call content_rule,$(FINAL_M2_TOP_DIR)/6_final.gds,$(FINAL_M2_TOP_DIR)/6_final.def $(FINAL_M1_SLICE_DIR)/6_final.gds \
  $(FINAL_M1_SLICE_DIR)/pcu_slice.lef flow/gds.py))
$(FINAL_M2_TOP_DIR)/6_final.gds:
	@mkdir -p $(PNR_DIR)/logs/final_m2_katydid_pcu
	@echo "gds: final_m2 katydid_pcu -> $@"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(FINAL_M2_TOP_DIR)/6_final.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS) $(FINAL_M1_SLICE_DIR)/pcu_slice.lef" -rd gds="$(GDS_CELLS) $(FINAL_M1_SLICE_DIR)/6_final.gds" \
	  -rd empty='$(GDS_EMPTY)' \
	  > $(PNR_DIR)/logs/final_m2_katydid_pcu/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/final_m2_katydid_pcu/gds.log; rm -f $@.inputs; exit 1; }
	@grep -h '^gds:' $(PNR_DIR)/logs/final_m2_katydid_pcu/gds.log | tail -n 3

# Pictures of the final_m2 top, whole and around the spares that the fix uses, with only the touched
# nets' wires drawn in the close-up
.PHONY: pictures-final-m2
FINAL_M2_PATCH_AREA ?= 168 84 198 98
pictures-final-m2: runs/katydid_pcu_final_m2_routed.png runs/katydid_pcu_final_m2_patch.png runs/katydid_pcu_final_m1_patch.png

runs/katydid_pcu_final_m2_routed.png: $(FINAL_M2_TOP_DIR)/6_final.def $(FINAL_M1_SLICE_DIR)/pcu_slice.lef flow/picture.tcl
	@mkdir -p $(PNR_DIR)/logs/final_m2_katydid_pcu
	LEVEL=katydid_pcu PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=480 SLICE_LEF=$(FINAL_M1_SLICE_DIR)/pcu_slice.lef \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPEN_LAYOUT) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/final_m2_katydid_pcu/picture_routed.log 2>&1
	$(IMAGE_CONVERT) $@ -colors 16 $@

runs/katydid_pcu_final_m2_patch.png runs/katydid_pcu_final_m1_patch.png: runs/katydid_pcu_%_patch.png: \
    build/%/katydid_pcu/6_final.def $(FINAL_M2_TOP_DIR)/6_final.def flow/picture.tcl eco/route_split.py
	@mkdir -p $(PNR_DIR)/logs/final_m2_katydid_pcu
	python3 eco/route_split.py only $< --nets $(FINAL_M2_TOP_DIR)/eco_nets.txt --out $(FINAL_M2_DIR)/picture_$*.def
	LEVEL=katydid_pcu PICTURE_DEF=$(FINAL_M2_DIR)/picture_$*.def PICTURE_FILE=$@ PICTURE_WIDTH=480 \
	  PICTURE_AREA='$(FINAL_M2_PATCH_AREA)' PICTURE_NO_FILL=1 SLICE_LEF=$(FINAL_M1_SLICE_DIR)/pcu_slice.lef FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT) -no_splash -exit flow/picture.tcl \
	  > $(PNR_DIR)/logs/final_m2_katydid_pcu/picture_$*.log 2>&1
	$(IMAGE_CONVERT) $@ -colors 16 $@

# The masks that the fix changes: every GDS layer of the final_m2 top against final_m1's, merged.
# Only metal and via layers may differ.
.PHONY: mask-diff-final-m2 mask-diff-final-m2-moved
MASK_THREADS ?= 4

mask-diff-final-m2: $(FINAL_M1_TOP_DIR)/6_final.gds $(FINAL_M2_TOP_DIR)/6_final.gds
	@FLOW_HOME=$(FLOW_HOME) taskset -c $(PNR_CPUS) $(PYTHON_EXE) scripts/gds_layer_diff.py $^ katydid_pcu --metal-only \
	  --threads $(MASK_THREADS) > $(FINAL_M2_DIR)/mask_diff.txt 2>&1 || { cat $(FINAL_M2_DIR)/mask_diff.txt; exit 1; }
	@grep 'CHANGED\|^gds_layer_diff' $(FINAL_M2_DIR)/mask_diff.txt

# The comparison must refuse a final_m2 top with one spare cell moved by one site, which changes base
# layers too
mask-diff-final-m2-moved: $(FINAL_M1_TOP_DIR)/6_final.gds $(FINAL_M2_TOP_DIR)/6_final.def $(FINAL_M1_SLICE_DIR)/6_final.gds
	@mkdir -p $(FINAL_M2_DIR)/negative
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(\n    - spare_0_tie TIELOx1_ASAP7_75t_L \+ \w+ \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1); \
	  open(sys.argv[2], "w").write(moved)' $(FINAL_M2_TOP_DIR)/6_final.def $(FINAL_M2_DIR)/negative/moved.def
	@! cmp -s $(FINAL_M2_TOP_DIR)/6_final.def $(FINAL_M2_DIR)/negative/moved.def \
	  || { echo "mask-diff-final-m2-moved: could not move a cell"; exit 1; }
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(FINAL_M2_DIR)/negative/moved.def -rd out=$(FINAL_M2_DIR)/negative/moved.gds \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS) $(FINAL_M1_SLICE_DIR)/pcu_slice.lef" \
	  -rd gds="$(GDS_CELLS) $(FINAL_M1_SLICE_DIR)/6_final.gds" -rd empty='$(GDS_EMPTY)' \
	  > $(FINAL_M2_DIR)/negative/gds.log 2>&1 || { tail -n 20 $(FINAL_M2_DIR)/negative/gds.log; exit 1; }
	@status=0; FLOW_HOME=$(FLOW_HOME) taskset -c $(PNR_CPUS) $(PYTHON_EXE) scripts/gds_layer_diff.py \
	  $(FINAL_M1_TOP_DIR)/6_final.gds $(FINAL_M2_DIR)/negative/moved.gds katydid_pcu --metal-only --threads $(MASK_THREADS) \
	  > $(FINAL_M2_DIR)/negative/mask_diff.txt 2>&1 || status=$$?; \
	grep '^gds_layer_diff' $(FINAL_M2_DIR)/negative/mask_diff.txt; \
	test $$status -eq 1 && grep -q 'FAIL, layers other than metal and vias changed' $(FINAL_M2_DIR)/negative/mask_diff.txt \
	  || { echo "mask-diff-final-m2-moved: the comparison did not refuse a moved cell (exit $$status)"; exit 1; }; \
	echo "mask-diff-final-m2-moved: the comparison refused a moved cell, as it should"

# The routed final_m2 top against the floorplan, scan and spare targets, with the fix's spares counted
# as used. Without that allowance the check must refuse them.
.PHONY: check-floorplan-final-m2-top check-floorplan-final-m2-used
# $(call final_m2_floorplan,LOG,ENVIRONMENT)
define final_m2_floorplan
	LEVEL=katydid_pcu CHECK_REVISION=final CHECK_ROUTED=1 CHECK_DEF=$(FINAL_M2_TOP_DIR)/6_final.def \
	  SLICE_LEF=$(FINAL_M1_SLICE_DIR)/pcu_slice.lef FLOW_HOME=$(FLOW_HOME) $(2) \
	  $(OPEN_LAYOUT) -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/logs/$(1) 2>&1
endef

check-floorplan-final-m2-top: $(FINAL_M2_TOP_DIR)/6_final.def $(FINAL_M1_SLICE_DIR)/pcu_slice.lef
	@mkdir -p $(PNR_DIR)/logs
	@echo "check_floorplan: final_m2 katydid_pcu"
	@status=0; $(call final_m2_floorplan,check_floorplan_final_m2_top.log,CHECK_SPARES_USED=1) || status=1; \
	grep -E '^(PASS|FAIL|NOTE|check_floorplan)' $(PNR_DIR)/logs/check_floorplan_final_m2_top.log \
	  || { tail -n 5 $(PNR_DIR)/logs/check_floorplan_final_m2_top.log; status=1; }; \
	exit $$status

check-floorplan-final-m2-used: $(FINAL_M2_TOP_DIR)/6_final.def $(FINAL_M1_SLICE_DIR)/pcu_slice.lef
	@mkdir -p $(PNR_DIR)/logs
	@$(call final_m2_floorplan,check_floorplan_final_m2_used.log,CHECK_SPARES_USED=0) \
	  && { echo "check-floorplan-final-m2-used: the check passed used spares without the allowance"; exit 1; } || true
	@grep '^FAIL  spares .*is connected' $(PNR_DIR)/logs/check_floorplan_final_m2_used.log \
	  || { echo "check-floorplan-final-m2-used: no spare failure"; tail -n 5 $(PNR_DIR)/logs/check_floorplan_final_m2_used.log; exit 1; }

# The top keeps the base's outline and pins: its abstract against the base top's
.PHONY: check-final-m2-abstract
check-final-m2-abstract: $(TOP_DIR)/katydid_pcu.lef $(FINAL_M2_TOP_DIR)/katydid_pcu.lef
	@mkdir -p $(FINAL_M2_DIR)/abstract
	@python3 scripts/lef_blocks.py --pins $(TOP_DIR)/katydid_pcu.lef > $(FINAL_M2_DIR)/abstract/base.lef
	@python3 scripts/lef_blocks.py --pins $(FINAL_M2_TOP_DIR)/katydid_pcu.lef > $(FINAL_M2_DIR)/abstract/final_m2.lef
	@if diff $(FINAL_M2_DIR)/abstract/base.lef $(FINAL_M2_DIR)/abstract/final_m2.lef > $(FINAL_M2_DIR)/abstract/diff.txt; then \
	  echo "check-final-m2-abstract: PASS, outline and $$(grep -c '^  PIN ' $(FINAL_M2_DIR)/abstract/final_m2.lef) pins equal the base top's"; \
	else \
	  echo "check-final-m2-abstract: FAIL, the abstract differs from the base top's:"; head -n 10 $(FINAL_M2_DIR)/abstract/diff.txt; exit 1; \
	fi

# The crossing's paths before and after the fix, on each top's own parasitics
CROSSING_ENDPOINTS := u_tod_cross.toggle_seen*/D u_tod_cross.tod_valid*/D u_tod_cross.u_stamp_gate.u_icg/ENA spare_24_sdfhx1_0/D spare_25_sdfhx1_0/D
.PHONY: crossing-paths-final-m2
crossing-paths-final-m2: $(FINAL_M1_TOP_DIR)/6_final.odb $(FINAL_M2_TOP_DIR)/6_final.odb
	@for revision in final_m1 final_m2; do \
	  LEVEL=katydid_pcu RESULTS_DIR=build/$$revision/katydid_pcu REPORTS_DIR=$(PNR_DIR)/reports/$${revision}_katydid_pcu \
	    SDC=$(TOP_SDC) SLICE_DIR=$(FINAL_M1_SLICE_DIR) THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    ECO_DB=build/$$revision/katydid_pcu/6_final.odb ECO_SPEF=build/$$revision/katydid_pcu/6_final.spef \
	    ECO_ENDPOINTS='$(CROSSING_ENDPOINTS)' ECO_REPORT=$(FINAL_M2_DIR)/crossing_paths_$$revision.txt \
	    taskset -c $(PNR_CPUS) $(PNR_RUN) scripts/eco_paths.tcl > $(FINAL_M2_DIR)/crossing_paths_$$revision.log 2>&1 \
	    || { tail -n 10 $(FINAL_M2_DIR)/crossing_paths_$$revision.log; exit 1; }; \
	  echo "$$revision:"; cat $(FINAL_M2_DIR)/crossing_paths_$$revision.txt; \
	done
