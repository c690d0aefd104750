# Revision final_m1: the change request as a metal-only ECO on the final revision's routed slice,
# and the final top on the new slice's views. Included by the Makefile after flow/final.mk.

FINAL_M1_DIR := build/final_m1
FINAL_M1_SLICE_DIR := $(FINAL_M1_DIR)/pcu_slice
FINAL_M1_TOP_DIR := $(FINAL_M1_DIR)/katydid_pcu
FINAL_M1_SLICE_RTL = $(patsubst rtl/%,$(FINAL_M1_SRC)/rtl/%,$(SLICE_RTL))

.PHONY: synth-slice-final-m1

synth-slice-final-m1: $(FINAL_M1_SLICE_DIR)/synth.v

# Synthesis of the patched slice
$(FINAL_M1_SLICE_DIR)/synth.inputs: $(FINAL_M1_SOURCES) FORCE
	$(call stamp,$@,$(FINAL_M1_SLICE_RTL) $(SLICE_SDC) tools/synth.tcl,$(SYNTH_SETTINGS))

$(FINAL_M1_SLICE_DIR)/synth.v: $(FINAL_M1_SLICE_DIR)/synth.inputs
	@rm -f $@
	$(call synthesize,pcu_slice,$(FINAL_M1_SLICE_DIR)/synth,$@,$(FINAL_M1_SLICE_RTL),$(SLICE_SDC),,rst_core_n)

# Metal fix on the final revision's routed slice: the patch onto spares, the touched nets routed
# alone on the lowest layers with every other wire held, their routing spliced back
FINAL_M1_ECO_LAYERS ?= M2-M4
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# $(call m1_stage,LEVEL,SCRIPT,RESULTS,SLICE_VIEWS,ENVIRONMENT)
define m1_stage
	@mkdir -p $(PNR_DIR)/logs/final_m1_$(1)
	@echo "layout: final_m1 $(1) $(2)"
	@LEVEL=$(1) SDC=constraints/$(1).func.sdc RESULTS_DIR=$(3) REPORTS_DIR=$(PNR_DIR)/reports/final_m1_$(1) \
	  SLICE_DIR=$(4) THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) $(5) \
	  taskset -c $(PNR_CPUS) $(PNR_RUN) flow/$(2).tcl > $(PNR_DIR)/logs/final_m1_$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/final_m1_$(1)/$(2).log; rm -f $@.inputs; exit 1; }
	@grep -h '^metal_eco:\|^6_final:\|DRT-0199.*Number of violations' $(PNR_DIR)/logs/final_m1_$(1)/$(2).log | tail -n 12 || true
endef

.PHONY: eco-slice-final-m1 gds-slice-final-m1 slice-views-final-m1 gds-top-final-m1 top-views-final-m1 revision-final-m1

eco-slice-final-m1: $(FINAL_M1_SLICE_DIR)/6_final.odb
gds-slice-final-m1: $(FINAL_M1_SLICE_DIR)/6_final.gds
slice-views-final-m1: $(FINAL_M1_SLICE_DIR)/pcu_slice.lef
gds-top-final-m1: $(FINAL_M1_TOP_DIR)/6_final.gds
top-views-final-m1: $(FINAL_M1_TOP_DIR)/katydid_pcu.lef
revision-final-m1: gds-slice-final-m1 slice-views-final-m1 gds-top-final-m1

$(eval $(call content_rule,$(FINAL_M1_SLICE_DIR)/5_1_patched.def,$(FINAL_SLICE_DIR)/6_final.odb \
  $(FINAL_M1_SLICE_DIR)/patch/patch.tcl $(FINAL_M1_SLICE_DIR)/final_digest.ok flow/metal_eco.tcl $(FLOW_COMMON)))
$(FINAL_M1_SLICE_DIR)/5_1_patched.def:
	$(call m1_stage,pcu_slice,metal_eco,$(FINAL_M1_SLICE_DIR),,ECO_START=$(FINAL_SLICE_DIR)/6_final.odb \
	  PATCH_TCL=$(FINAL_M1_SLICE_DIR)/patch/patch.tcl)

$(eval $(call content_rule,$(FINAL_M1_SLICE_DIR)/5_2_held.def,$(FINAL_M1_SLICE_DIR)/5_1_patched.def eco/route_split.py))
$(FINAL_M1_SLICE_DIR)/5_2_held.def:
	python3 eco/route_split.py hold $(FINAL_M1_SLICE_DIR)/5_1_patched.def --nets $(FINAL_M1_SLICE_DIR)/eco_nets.txt \
	  --lef $(TECH_LEF) --out $@

$(eval $(call content_rule,$(FINAL_M1_SLICE_DIR)/5_3_routed.def,$(FINAL_M1_SLICE_DIR)/5_2_held.def flow/metal_route.tcl,\
  $(FINAL_M1_ECO_LAYERS)))
$(FINAL_M1_SLICE_DIR)/5_3_routed.def:
	$(call m1_stage,pcu_slice,metal_route,$(FINAL_M1_SLICE_DIR),,HELD_DEF=$(FINAL_M1_SLICE_DIR)/5_2_held.def ROUTED_DEF=$@ \
	  ECO_LAYERS=$(FINAL_M1_ECO_LAYERS))

$(eval $(call content_rule,$(FINAL_M1_SLICE_DIR)/6_final.def,$(FINAL_M1_SLICE_DIR)/5_3_routed.def \
  $(FINAL_M1_SLICE_DIR)/5_1_patched.def eco/route_split.py))
$(FINAL_M1_SLICE_DIR)/6_final.def:
	python3 eco/route_split.py splice $(FINAL_M1_SLICE_DIR)/5_1_patched.def --routed $(FINAL_M1_SLICE_DIR)/5_3_routed.def \
	  --nets $(FINAL_M1_SLICE_DIR)/eco_nets.txt --out $@

$(eval $(call content_rule,$(FINAL_M1_SLICE_DIR)/6_final.odb,$(FINAL_M1_SLICE_DIR)/6_final.def flow/metal_final.tcl \
  $(FLOW_COMMON)))
$(FINAL_M1_SLICE_DIR)/6_final.odb:
	$(call m1_stage,pcu_slice,metal_final,$(FINAL_M1_SLICE_DIR))

$(FINAL_M1_SLICE_DIR)/6_final.v $(FINAL_M1_SLICE_DIR)/6_final.spef: $(FINAL_M1_SLICE_DIR)/6_final.odb ;

$(eval $(call content_rule,$(FINAL_M1_SLICE_DIR)/pcu_slice.lef,$(FINAL_M1_SLICE_DIR)/6_final.odb \
  $(FINAL_M1_SLICE_DIR)/6_final.spef flow/views.tcl $(SLICE_SDC) $(FLOW_COMMON)))
$(FINAL_M1_SLICE_DIR)/pcu_slice.lef:
	$(foreach corner,SS TT FF,$(call final_view,pcu_slice,$(FINAL_M1_SLICE_DIR),,$(corner)))

$(FINAL_M1_SLICE_DIR)/pcu_slice.ss.lib $(FINAL_M1_SLICE_DIR)/pcu_slice.tt.lib $(FINAL_M1_SLICE_DIR)/pcu_slice.ff.lib: \
  $(FINAL_M1_SLICE_DIR)/pcu_slice.lef ;

$(eval $(call content_rule,$(FINAL_M1_SLICE_DIR)/6_final.gds,$(FINAL_M1_SLICE_DIR)/6_final.def flow/gds.py))
$(FINAL_M1_SLICE_DIR)/6_final.gds:
	@mkdir -p $(PNR_DIR)/logs/final_m1_pcu_slice
	@echo "gds: final_m1 pcu_slice -> $@"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(FINAL_M1_SLICE_DIR)/6_final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' \
	  > $(PNR_DIR)/logs/final_m1_pcu_slice/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/final_m1_pcu_slice/gds.log; rm -f $@.inputs; exit 1; }
	@grep -h '^gds:' $(PNR_DIR)/logs/final_m1_pcu_slice/gds.log | tail -n 3

# Top: the final revision's routed top, whole, on the final_m1 slice's views. Its netlist is the
# final's, which is the base's.
$(eval $(call content_rule,$(FINAL_M1_TOP_DIR)/synth.v,$(FINAL_TOP_DIR)/synth.v))
$(FINAL_M1_TOP_DIR)/synth.v:
	@mkdir -p $(dir $@)
	cp $(FINAL_TOP_DIR)/synth.v $@

# The top's layout is the final's, written again with the final_m1 slices' views; make
# check-final-m1-top shows that the two DEFs are equal.
FINAL_M1_SLICE_VIEWS := $(addprefix $(FINAL_M1_SLICE_DIR)/pcu_slice.,lef ss.lib tt.lib ff.lib)

$(eval $(call content_rule,$(FINAL_M1_TOP_DIR)/6_final.odb,$(FINAL_TOP_DIR)/6_final.odb $(FINAL_M1_SLICE_VIEWS) \
  $(FINAL_M1_TOP_DIR)/synth.v flow/metal_final.tcl $(FLOW_COMMON)))
$(FINAL_M1_TOP_DIR)/6_final.odb:
	$(call m1_stage,katydid_pcu,metal_final,$(FINAL_M1_TOP_DIR),$(FINAL_M1_SLICE_DIR),ECO_START=$(FINAL_TOP_DIR)/6_final.odb)

$(FINAL_M1_TOP_DIR)/6_final.def $(FINAL_M1_TOP_DIR)/6_final.v $(FINAL_M1_TOP_DIR)/6_final.spef: $(FINAL_M1_TOP_DIR)/6_final.odb ;

$(eval $(call content_rule,$(FINAL_M1_TOP_DIR)/katydid_pcu.lef,$(FINAL_M1_TOP_DIR)/6_final.odb \
  $(FINAL_M1_TOP_DIR)/6_final.spef flow/views.tcl $(TOP_SDC) $(FINAL_M1_SLICE_VIEWS) $(FLOW_COMMON)))
$(FINAL_M1_TOP_DIR)/katydid_pcu.lef:
	$(foreach corner,SS TT FF,$(call final_view,katydid_pcu,$(FINAL_M1_TOP_DIR),$(FINAL_M1_SLICE_DIR),$(corner)))

$(FINAL_M1_TOP_DIR)/katydid_pcu.ss.lib $(FINAL_M1_TOP_DIR)/katydid_pcu.tt.lib $(FINAL_M1_TOP_DIR)/katydid_pcu.ff.lib: \
  $(FINAL_M1_TOP_DIR)/katydid_pcu.lef ;

$(eval $(call content_rule,$(FINAL_M1_TOP_DIR)/6_final.gds,$(FINAL_M1_TOP_DIR)/6_final.def $(FINAL_M1_SLICE_DIR)/6_final.gds \
  $(FINAL_M1_SLICE_DIR)/pcu_slice.lef flow/gds.py))
$(FINAL_M1_TOP_DIR)/6_final.gds:
	@mkdir -p $(PNR_DIR)/logs/final_m1_katydid_pcu
	@echo "gds: final_m1 katydid_pcu -> $@"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(FINAL_M1_TOP_DIR)/6_final.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS) $(FINAL_M1_SLICE_DIR)/pcu_slice.lef" -rd gds="$(GDS_CELLS) $(FINAL_M1_SLICE_DIR)/6_final.gds" \
	  -rd empty='$(GDS_EMPTY)' \
	  > $(PNR_DIR)/logs/final_m1_katydid_pcu/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/final_m1_katydid_pcu/gds.log; rm -f $@.inputs; exit 1; }
	@grep -h '^gds:' $(PNR_DIR)/logs/final_m1_katydid_pcu/gds.log | tail -n 3

# Functional patch of the change request: the logic that differs between the routed final slice and
# the new synthesis, mapped onto the spare kinds and simulated in the spliced netlist. patch.json and
# patch.tcl are written only for a patch that passes.
FINAL_M1_PATCH_DIR := $(FINAL_M1_SLICE_DIR)/patch
FIND_PATCH = python3 eco/find_patch.py --old $(FINAL_SLICE_DIR)/6_final.v --new $(FINAL_M1_SLICE_DIR)/synth.v \
  --liberty $(EQUIV_LIBERTY) --map-command "$(PATCH_MAP)" --hold scan_en=0 --ignore-output scan_out

.PHONY: patch-slice-final-m1 patch-break-slice-final-m1

patch-slice-final-m1: $(FINAL_M1_PATCH_DIR)/patch.json

$(eval $(call content_rule,$(FINAL_M1_PATCH_DIR)/patch.json,$(FINAL_SLICE_DIR)/6_final.odb $(FINAL_SLICE_DIR)/6_final.v \
  $(FINAL_M1_SLICE_DIR)/synth.v eco/find_patch.py tools/patch_map.tcl tools/tools.mk))
$(FINAL_M1_PATCH_DIR)/patch.json:
	@mkdir -p $(FINAL_M1_PATCH_DIR)
	@$(FIND_PATCH) --out $(FINAL_M1_PATCH_DIR) > $(FINAL_M1_PATCH_DIR)/find_patch.log 2>&1 \
	  || { tail -n 20 $(FINAL_M1_PATCH_DIR)/find_patch.log; exit 1; }
	@sed -n '/^Changed points/,$$p' $(FINAL_M1_PATCH_DIR)/find_patch.log

$(FINAL_M1_PATCH_DIR)/patch.tcl: $(FINAL_M1_PATCH_DIR)/patch.json ;

# The check must reject the same patch with one gate swapped for the opposite kind (exit 1).
patch-break-slice-final-m1: $(FINAL_SLICE_DIR)/6_final.odb $(FINAL_M1_SLICE_DIR)/synth.v
	@mkdir -p $(FINAL_M1_PATCH_DIR)/broken
	@status=0; $(FIND_PATCH) --break --out $(FINAL_M1_PATCH_DIR)/broken > $(FINAL_M1_PATCH_DIR)/broken/find_patch.log 2>&1 \
	  || status=$$?; \
	  grep -h '^broken on purpose\|^check' $(FINAL_M1_PATCH_DIR)/broken/find_patch.log; \
	  test $$status -eq 1 && grep -q '^check: FAIL' $(FINAL_M1_PATCH_DIR)/broken/find_patch.log \
	  || { echo "patch: the check did not reject the broken patch (exit $$status)"; exit 1; }

# The final revision as rebuilt must be the one signed off: its cells and places at both levels
# against the digests committed with that sign-off
FINAL_DIGEST := eco/final_layout.sha256
.PHONY: check-final-digest final-digest-changed

check-final-digest: $(FINAL_SLICE_DIR)/6_final.def $(FINAL_TOP_DIR)/6_final.def
	python3 scripts/layout_digest.py pcu_slice=$(FINAL_SLICE_DIR)/6_final.def \
	  katydid_pcu=$(FINAL_TOP_DIR)/6_final.def --check $(FINAL_DIGEST)

$(eval $(call content_rule,$(FINAL_M1_SLICE_DIR)/final_digest.ok,$(FINAL_SLICE_DIR)/6_final.def $(FINAL_TOP_DIR)/6_final.def \
  $(FINAL_DIGEST) scripts/layout_digest.py))
$(FINAL_M1_SLICE_DIR)/final_digest.ok:
	@mkdir -p $(dir $@)
	$(MAKE) --no-print-directory check-final-digest
	@touch $@

# The digest check must refuse a final slice with one cell moved by one site
final-digest-changed: $(FINAL_SLICE_DIR)/6_final.def
	@mkdir -p $(FINAL_M1_DIR)/negative
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(\n    - spare_0_tie TIELOx1_ASAP7_75t_L \+ \w+ \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1); \
	  open(sys.argv[2], "w").write(moved)' $< $(FINAL_M1_DIR)/negative/moved.def
	@! cmp -s $< $(FINAL_M1_DIR)/negative/moved.def || { echo "final-digest-changed: could not move a cell"; exit 1; }
	@python3 scripts/layout_digest.py pcu_slice=$(FINAL_M1_DIR)/negative/moved.def --check $(FINAL_DIGEST) \
	  && { echo "final-digest-changed: the check passed a moved cell"; exit 1; } || true
	@echo "final-digest-changed: the check refused a moved cell, as it should"

# The top is the final's, so the final_m1 slice's abstract must equal the final's. Its database is
# read from a DEF, which lists the supply pins first, so pins are compared in name order.
.PHONY: check-final-m1-abstract
check-final-m1-abstract: $(FINAL_SLICE_DIR)/pcu_slice.lef $(FINAL_M1_SLICE_DIR)/pcu_slice.lef
	@mkdir -p $(FINAL_M1_DIR)/abstract
	@python3 scripts/lef_blocks.py $(FINAL_SLICE_DIR)/pcu_slice.lef > $(FINAL_M1_DIR)/abstract/final.lef
	@python3 scripts/lef_blocks.py $(FINAL_M1_SLICE_DIR)/pcu_slice.lef > $(FINAL_M1_DIR)/abstract/final_m1.lef
	@if diff $(FINAL_M1_DIR)/abstract/final.lef $(FINAL_M1_DIR)/abstract/final_m1.lef > /dev/null; then \
	  echo "check-final-m1-abstract: PASS, the final_m1 slice's abstract equals the final's"; \
	else \
	  echo "check-final-m1-abstract: FAIL, the abstracts differ:"; \
	  diff $(FINAL_M1_DIR)/abstract/final.lef $(FINAL_M1_DIR)/abstract/final_m1.lef | head -n 10; exit 1; \
	fi

# Slack into the registers that the fix changes, before and after, on each level's own parasitics
ECO_ENDPOINTS := u_queue.g_entry*.word_q\[0\]$$_DFF_P_/D
.PHONY: eco-paths-final-m1
eco-paths-final-m1: $(FINAL_SLICE_DIR)/6_final.odb $(FINAL_M1_SLICE_DIR)/6_final.odb
	@for revision in final final_m1; do \
	  LEVEL=pcu_slice RESULTS_DIR=build/$$revision/pcu_slice REPORTS_DIR=$(PNR_DIR)/reports/$${revision}_pcu_slice \
	    SDC=$(SLICE_SDC) THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) ECO_DB=build/$$revision/pcu_slice/6_final.odb \
	    ECO_SPEF=build/$$revision/pcu_slice/6_final.spef ECO_ENDPOINTS='$(ECO_ENDPOINTS)' \
	    ECO_REPORT=$(FINAL_M1_DIR)/eco_paths_$$revision.txt \
	    taskset -c $(PNR_CPUS) $(PNR_RUN) scripts/eco_paths.tcl > $(FINAL_M1_DIR)/eco_paths_$$revision.log 2>&1 \
	    || { tail -n 10 $(FINAL_M1_DIR)/eco_paths_$$revision.log; exit 1; }; \
	  echo "$$revision: $$(tr '\n' ' ' < $(FINAL_M1_DIR)/eco_paths_$$revision.txt)"; \
	done

# Pictures of the final_m1 slice, whole and around the patch's spares
.PHONY: pictures-final-m1
pictures-final-m1: runs/pcu_slice_final_m1_routed.png runs/pcu_slice_final_m1_patch.png runs/pcu_slice_final_patch.png

runs/pcu_slice_final_m1_routed.png: $(FINAL_M1_SLICE_DIR)/6_final.def flow/picture.tcl
	@mkdir -p $(PNR_DIR)/logs/final_m1_pcu_slice
	LEVEL=pcu_slice PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=480 FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPEN_LAYOUT) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/final_m1_pcu_slice/picture_routed.log 2>&1
	$(IMAGE_CONVERT) $@ -colors 16 $@

# The window holds the spares that the fix uses and the registers it feeds, and only the touched
# nets' wires are drawn
PATCH_AREA ?= 58 27 72 35
runs/pcu_slice_final_m1_patch.png runs/pcu_slice_final_patch.png: runs/pcu_slice_%_patch.png: build/%/pcu_slice/6_final.def \
    $(FINAL_M1_SLICE_DIR)/6_final.def flow/picture.tcl eco/route_split.py
	@mkdir -p $(PNR_DIR)/logs/final_m1_pcu_slice
	python3 eco/route_split.py only $< --nets $(FINAL_M1_SLICE_DIR)/eco_nets.txt --out $(FINAL_M1_DIR)/picture_$*.def
	LEVEL=pcu_slice PICTURE_DEF=$(FINAL_M1_DIR)/picture_$*.def PICTURE_FILE=$@ PICTURE_WIDTH=480 PICTURE_AREA='$(PATCH_AREA)' \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT) -no_splash -exit flow/picture.tcl \
	  > $(PNR_DIR)/logs/final_m1_pcu_slice/picture_$*.log 2>&1
	$(IMAGE_CONVERT) $@ -colors 16 $@

PYTHON_EXE ?= /opt/eda/bin/python3

# The masks that the fix changes: every GDS layer of the final_m1 slice against the final's, merged
.PHONY: mask-diff-final-m1
mask-diff-final-m1: $(FINAL_SLICE_DIR)/6_final.gds $(FINAL_M1_SLICE_DIR)/6_final.gds
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/gds_layer_diff.py $^ pcu_slice | tee $(FINAL_M1_DIR)/mask_diff.txt

# The final_m1 top is the final top: the two DEFs must be equal, byte for byte. Sign-off has no
# frozen table for it, since a layout equal to its start is no change to judge.
.PHONY: check-final-m1-top check-final-m1-top-changed

# $(call same_def,REFERENCE,CANDIDATE)
define same_def
	@if cmp -s $(1) $(2); then \
	  echo "check-final-m1-top: PASS, $(2) equals $(1)"; \
	else \
	  echo "check-final-m1-top: FAIL, $(2) differs from $(1):"; cmp $(1) $(2) | head -n 3; exit 1; \
	fi
endef

check-final-m1-top: $(FINAL_TOP_DIR)/6_final.def $(FINAL_M1_TOP_DIR)/6_final.def
	$(call same_def,$(FINAL_TOP_DIR)/6_final.def,$(FINAL_M1_TOP_DIR)/6_final.def)

# The comparison must refuse a copy with one spare cell moved by one site
check-final-m1-top-changed: $(FINAL_TOP_DIR)/6_final.def $(FINAL_M1_TOP_DIR)/6_final.def
	@mkdir -p $(FINAL_M1_DIR)/negative
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(\n    - spare_0_tie TIELOx1_ASAP7_75t_L \+ \w+ \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1); \
	  open(sys.argv[2], "w").write(moved)' $(FINAL_M1_TOP_DIR)/6_final.def $(FINAL_M1_DIR)/negative/top_moved.def
	@! cmp -s $(FINAL_M1_TOP_DIR)/6_final.def $(FINAL_M1_DIR)/negative/top_moved.def \
	  || { echo "check-final-m1-top-changed: could not move a cell"; exit 1; }
	@status=0; $(MAKE) --no-print-directory same-def-negative > $(FINAL_M1_DIR)/negative/top_check.log 2>&1 || status=$$?; \
	cat $(FINAL_M1_DIR)/negative/top_check.log | grep 'check-final-m1-top'; \
	if [ $$status -eq 0 ]; then echo "check-final-m1-top-changed: the check passed a moved cell"; exit 1; fi; \
	grep -q 'FAIL, .*top_moved.def differs' $(FINAL_M1_DIR)/negative/top_check.log \
	  || { echo "check-final-m1-top-changed: the check failed for another reason"; exit 1; }; \
	echo "check-final-m1-top-changed: the check refused a moved cell, as it should"

.PHONY: same-def-negative
same-def-negative:
	$(call same_def,$(FINAL_TOP_DIR)/6_final.def,$(FINAL_M1_DIR)/negative/top_moved.def)
