# Hand-off to chip integration of the seven revisions at both levels. Included by the Makefile after
# flow/final.mk, flow/final_m1.mk, flow/final_m2.mk, flow/base_m1.mk, flow/fast.mk and flow/final_lp.mk,
# whose result folders it reads.

$(if $(FINAL_LP_TOP_DIR),,$(error flow/handoff.mk must be included after flow/final_lp.mk))

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SDC_DIR := build/handoff_sdc
HANDOFF_SDC_CHECK_DIR := build/checks/handoff_sdc
HANDOFF_CPUS ?= $(PNR_CPUS)
HANDOFF_JOBS ?= 3
HANDOFF_SDC_CASES :=

.PHONY: handoff handoff-base handoff-base-m1 handoff-final handoff-final-m1 handoff-final-m2 handoff-fast handoff-final-lp handoff-pins
.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-changed pin-table-off-edge

handoff: handoff-base handoff-base-m1 handoff-final handoff-final-m1 handoff-final-m2 handoff-fast handoff-final-lp
	@$(MAKE) --no-print-directory handoff-pins

handoff-base: $(HANDOFF_DIR)/base/pcu_slice/README.rst $(HANDOFF_DIR)/base/katydid_pcu/README.rst

handoff-base-m1: $(HANDOFF_DIR)/base_m1/pcu_slice/README.rst $(HANDOFF_DIR)/base_m1/katydid_pcu/README.rst

handoff-final: $(HANDOFF_DIR)/final/pcu_slice/README.rst $(HANDOFF_DIR)/final/katydid_pcu/README.rst

handoff-final-m1: $(HANDOFF_DIR)/final_m1/pcu_slice/README.rst $(HANDOFF_DIR)/final_m1/katydid_pcu/README.rst

handoff-final-m2: $(HANDOFF_DIR)/final_m2/pcu_slice/README.rst $(HANDOFF_DIR)/final_m2/katydid_pcu/README.rst

handoff-fast: $(HANDOFF_DIR)/fast/pcu_slice/README.rst $(HANDOFF_DIR)/fast/katydid_pcu/README.rst

handoff-final-lp: $(HANDOFF_DIR)/final_lp/pcu_slice/README.rst $(HANDOFF_DIR)/final_lp/katydid_pcu/README.rst

# Every revision keeps the base's pins, so each pin table must equal the base's
handoff-pins:
	@status=0; \
	for level in pcu_slice katydid_pcu; do \
	  for revision in base_m1 final final_m1 final_m2 fast final_lp; do \
	    if cmp -s $(HANDOFF_DIR)/base/$$level/$$level.pins.csv $(HANDOFF_DIR)/$$revision/$$level/$$level.pins.csv; then \
	      echo "handoff-pins: PASS, $$revision $$level has the base's pin table"; \
	    else \
	      echo "handoff-pins: FAIL, $$revision $$level's pin table differs from the base's"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# Sourcing constraints of a level in one mode. The fast speed grade has its own functional file, and its
# own shift file where one exists.
# $(call handoff_mode_sdc,LEVEL,REVISION,MODE)
handoff_mode_sdc = $(strip $(if $(filter fast,$(2)),$(if $(filter func,$(3)),constraints/$(1).fast.func.sdc,\
  $(or $(wildcard constraints/$(1).fast.$(3).sdc),constraints/$(1).$(3).sdc)),constraints/$(1).$(3).sdc))
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_sdc,$(1),$(2),$(mode)))

# Resolved constraints of a level, one file for each mode and corner
# $(call handoff_resolved,REVISION,LEVEL)
handoff_resolved = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_SDC_DIR)/$(1)/$(2)/$(2).$(mode).$(corner).sdc))

# The top is timed on the slice's views of its own revision
# $(call handoff_slice_views,LEVEL,SLICE_VIEWS,CORNERS)
handoff_slice_views = $(if $(filter katydid_pcu,$(1)),$(2)/pcu_slice.lef $(foreach corner,$(3),$(2)/pcu_slice.$(corner).lib))

upper_corner = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# Flow results and sources of one level
# $(call handoff_inputs,LEVEL,RESULTS,REVISION)
handoff_inputs = $(addprefix $(2)/,6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef $(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1).$(corner).lib)) \
  $(call handoff_resolved,$(3),$(1)) scripts/pin_table.py flow/handoff.mk

HANDOFF_TITLE.base := base revision, 16 model terms, superseded by base_m1
HANDOFF_TITLE.base_m1 := base_m1 revision, the base with the time-of-day fix, for the bring-up boards
HANDOFF_TITLE.final := final revision, 18 model terms, with spare cells
HANDOFF_TITLE.final_m1 := final_m1 revision, the final with the overlap rule as a metal fix
HANDOFF_TITLE.final_m2 := final_m2 revision, final_m1 with the time-of-day fix as a metal fix of the top
HANDOFF_TITLE.fast := fast revision, the final_m2 function as a speed grade at 833 ps
HANDOFF_TITLE.final_lp := final_lp revision, the final_m2 function respun in new base layers for power

# The folder is made afresh, and its README is written last, so that an interrupted copy is
# redone. Each folder follows its inputs' content, so a hand-off after a sign-off run in the same
# checkout copies again only what changed and rebuilds no stage. The kit has a single RC rule set, so one extraction serves every corner.
# $(call hand_off,REVISION,LEVEL,RESULTS)
define hand_off
	@echo "handoff: $(1) $(2) from $(3)"
	@rm -rf $(HANDOFF_DIR)/$(1)/$(2)
	@mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
	@cp $(3)/6_final.odb $(HANDOFF_DIR)/$(1)/$(2)/$(2).odb
	@cp $(3)/6_final.def $(HANDOFF_DIR)/$(1)/$(2)/$(2).def
	@cp $(3)/6_final.gds $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds
	@cp $(3)/$(2).lef $(HANDOFF_DIR)/$(1)/$(2)/$(2).lef
	@cp $(3)/6_final.v $(HANDOFF_DIR)/$(1)/$(2)/$(2).v
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(3)/$(2).$$corner.lib $(HANDOFF_DIR)/$(1)/$(2)/$(2).$$corner.lib; \
	  cp $(3)/6_final.spef $(HANDOFF_DIR)/$(1)/$(2)/$(2).$$corner.spef; \
	done
	@cp $(call handoff_resolved,$(1),$(2)) $(HANDOFF_DIR)/$(1)/$(2)/
	@python3 scripts/pin_table.py $(3)/6_final.def -o $(HANDOFF_DIR)/$(1)/$(2)/$(2).pins.csv
	@title='$(2), $(HANDOFF_TITLE.$(1))'; \
	{ echo "$$title"; echo "$$title" | tr -c '\n' '='; printf '%s\n' \
	  '' \
	  'This folder is generated by ``make handoff`` (``flow/handoff.mk``) from the routed level in' \
	  '``$(3)``. Every hand-off writes it again, and it is not edited by hand.' \
	  '' \
	  '.. list-table::' \
	  '   :header-rows: 1' \
	  '' \
	  '   * - File' \
	  '     - Contents' \
	  '   * - ``$(2).odb``' \
	  '     - routed database (``6_final.odb``), in the database format of the router that wrote it' \
	  '   * - ``$(2).def``' \
	  '     - the same routed design as DEF, written with the database, for tools that read no .odb' \
	  '   * - ``$(2).gds``' \
	  '     - layout with the kit cells merged in, and at the top the slice of the same revision.' \
	  '       The SRAMs have no drawn layout in the kit and are empty cells.' \
	  '   * - ``$(2).lef``' \
	  '     - abstract view: outline, pins and routing obstructions' \
	  '   * - ``$(2).ss.lib``, ``$(2).tt.lib``, ``$(2).ff.lib``' \
	  '     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each' \
	  '       written in a session of its own from the functional constraints, without a driving' \
	  '       cell. SRAM arcs rest on the typical-only SRAM views and are estimates.' \
	  '   * - ``$(2).v``' \
	  '     - routed netlist (``6_final.v``)' \
	  '   * - ``$(2).ss.spef``, ``$(2).tt.spef``, ``$(2).ff.spef``' \
	  '     - parasitics of the routed level, three identical copies of ``6_final.spef``' \
	  '   * - ``$(2).func.ss.sdc``, ``$(2).func.tt.sdc``, ``$(2).func.ff.sdc``,' \
	  '       ``$(2).shift.ss.sdc``, ``$(2).shift.tt.sdc``, ``$(2).shift.ff.sdc``' \
	  '     - resolved constraints of the functional and the scan shift mode, one file for each' \
	  '       corner, written after the clock tree on the routed level from' \
	  '       ``$(call handoff_mode_sdc,$(2),$(1),func)`` and ``$(call handoff_mode_sdc,$(2),$(1),shift)``.' \
	  '       Each port budget names its reference register with ``-reference_pin``: the register' \
	  '       nearest the mean clock arrival at that corner, as sign-off picks it. Times are in ps' \
	  '       and loads in fF, and the files read in any SDC timer. ``make handoff-sdc-check`` reads' \
	  '       each in OpenSTA without the sign-off install and compares its port slacks with those' \
	  '       of the sourcing constraints.' \
	  '   * - ``$(2).pins.csv``' \
	  '     - pin table, one row per signal pin shape: direction, layer, die edge, centre x and y,' \
	  '       and the position along the edge from its south or west end, in um. It is written' \
	  '       by ``scripts/pin_table.py`` from ``6_final.def``.' \
	  '   * - ``README.rst``' \
	  '     - this list' \
	  '' \
	  'The power and static drop figures of sign-off count every SRAM at the power of its own view' \
	  'at the workload plus the SRAM figure of the specification for that macro (4 or 6 mW).' \
	  '' \
	  'The ASAP7 kit has a single RC rule set, so the flow writes one extraction (``6_final.spef``)' \
	  'and sign-off extracts the same parasitics at every corner. That extraction is copied once' \
	  'under each corner name, which makes the three SPEF files identical.' \
	  '' \
	  'Sign-off times each mode and corner in a session of its own, with on-chip variation, and with' \
	  'recovery, removal and clock gating checks on. These are settings of the timer, which no' \
	  'constraint file carries. The reference registers were found on parasitics extracted from the' \
	  'DEF as sign-off extracts them. A session on the SPEF files here gives port slacks that differ' \
	  'from those of sign-off by the difference between the two extractions.' \
	  '' \
	  'With the scan enable held at 1, OpenSTA passes no rising edge through the clock gates of the' \
	  'kit unless the conditions on their clock arcs are taken out of the Liberty views. In the shift' \
	  'mode it then leaves the registers behind clock gates untimed, where sign-off times them.'; \
	} > $(HANDOFF_DIR)/$(1)/$(2)/README.rst
endef

# One session a level extracts its parasitics, and one a mode and corner writes the resolved
# constraints, which resolved_sdc.py puts under a header, one command a line. They run in OpenROAD,
# not in the layout tool: the sign-off file takes another branch there, and at SS and FF it named
# other reference registers than sign-off does.
# $(call handoff_session,REVISION,LEVEL,RESULTS,SLICE_VIEWS,SCRIPT,LOG,ENVIRONMENT)
define handoff_session
	@mkdir -p $(HANDOFF_SDC_DIR)/$(1)/$(2)/logs
	@LEVEL=$(2) RESULTS_DIR=$(3) SLICE_DIR=$(4) REPORTS_DIR=$(HANDOFF_SDC_DIR)/$(1)/$(2)/logs THREADS=1 \
	  FLOW_HOME=$(FLOW_HOME) $(7) taskset -c $(HANDOFF_CPUS) $(OPEN_LAYOUT) -no_splash -threads 1 -exit flow/$(5).tcl \
	  > $(HANDOFF_SDC_DIR)/$(1)/$(2)/logs/$(6).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_SDC_DIR)/$(1)/$(2)/logs/$(6).log; rm -f $@.inputs; exit 1; }
endef

# $(call handoff_sdc_rule,REVISION,LEVEL,RESULTS,SLICE_VIEWS,MODE,CORNER)
define handoff_sdc_rule
$(call content_rule,$(HANDOFF_SDC_DIR)/$(1)/$(2)/$(2).$(5).$(6).sdc,$(HANDOFF_SDC_DIR)/$(1)/$(2)/$(2).spef \
  $(3)/6_final.def $(call handoff_mode_sdc,$(2),$(1),$(5)) $(call handoff_slice_views,$(2),$(4),$(6)) \
  flow/handoff_sdc.tcl scripts/resolved_sdc.py $(FLOW_COMMON))
$(HANDOFF_SDC_DIR)/$(1)/$(2)/$(2).$(5).$(6).sdc:
	@echo "handoff-sdc: $(1) $(2) $(5) at $(6)"
	$$(call handoff_session,$(1),$(2),$(3),$(4),handoff_sdc,$(5).$(6),HANDOFF_SPEF=$(HANDOFF_SDC_DIR)/$(1)/$(2)/$(2).spef \
	  HANDOFF_CORNER=$(call upper_corner,$(6)) SDC=$(call handoff_mode_sdc,$(2),$(1),$(5)) HANDOFF_SDC=$$@.written)
	@python3 scripts/resolved_sdc.py $$@.written -o $$@ --level $(2) --title '$(1) revision' --mode $(5) \
	  --corner $(6) --source $(call handoff_mode_sdc,$(2),$(1),$(5)) || { rm -f $$@.inputs; exit 1; }

endef

# Resolved constraints and hand-off folder of one level. A revision is one call for each level.
# $(call handoff_level,REVISION,LEVEL,RESULTS,SLICE_VIEWS)
define handoff_level
$(call content_rule,$(HANDOFF_SDC_DIR)/$(1)/$(2)/$(2).spef,$(3)/6_final.def $(call handoff_slice_views,$(2),$(4),tt) \
  flow/handoff_rc.tcl $(FLOW_COMMON))
$(HANDOFF_SDC_DIR)/$(1)/$(2)/$(2).spef:
	@echo "handoff-sdc: $(1) $(2) parasitics"
	$$(call handoff_session,$(1),$(2),$(3),$(4),handoff_rc,rc,HANDOFF_SPEF=$$@)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_rule,$(1),$(2),$(3),$(4),$(mode),$(corner))))

$(call content_rule,$(HANDOFF_DIR)/$(1)/$(2)/README.rst,$(call handoff_inputs,$(2),$(3),$(1)))
$(HANDOFF_DIR)/$(1)/$(2)/README.rst:
	$$(call hand_off,$(1),$(2),$(3))

handoff-sdc: $(call handoff_resolved,$(1),$(2))
HANDOFF_SDC_CASES += $(1):$(2):$(3):$(4):$(call handoff_mode_sdc,$(2),$(1),func):$(call handoff_mode_sdc,$(2),$(1),shift)
endef

$(eval $(call handoff_level,base,pcu_slice,$(SLICE_DIR),$(SLICE_DIR)))
$(eval $(call handoff_level,base,katydid_pcu,$(TOP_DIR),$(SLICE_DIR)))
# The base_m1 slices are the base's
$(eval $(call handoff_level,base_m1,pcu_slice,$(SLICE_DIR),$(SLICE_DIR)))
$(eval $(call handoff_level,base_m1,katydid_pcu,$(BASE_M1_TOP_DIR),$(SLICE_DIR)))
$(eval $(call handoff_level,final,pcu_slice,$(FINAL_SLICE_DIR),$(FINAL_SLICE_DIR)))
$(eval $(call handoff_level,final,katydid_pcu,$(FINAL_TOP_DIR),$(FINAL_SLICE_DIR)))
$(eval $(call handoff_level,final_m1,pcu_slice,$(FINAL_M1_SLICE_DIR),$(FINAL_M1_SLICE_DIR)))
$(eval $(call handoff_level,final_m1,katydid_pcu,$(FINAL_M1_TOP_DIR),$(FINAL_M1_SLICE_DIR)))
# The final_m2 slices are final_m1's
$(eval $(call handoff_level,final_m2,pcu_slice,$(FINAL_M1_SLICE_DIR),$(FINAL_M1_SLICE_DIR)))
$(eval $(call handoff_level,final_m2,katydid_pcu,$(FINAL_M2_TOP_DIR),$(FINAL_M1_SLICE_DIR)))
$(eval $(call handoff_level,fast,pcu_slice,$(FAST_SLICE_DIR),$(FAST_SLICE_DIR)))
$(eval $(call handoff_level,fast,katydid_pcu,$(FAST_TOP_DIR),$(FAST_SLICE_DIR)))
$(eval $(call handoff_level,final_lp,pcu_slice,$(FINAL_LP_SLICE_DIR),$(FINAL_LP_SLICE_DIR)))
$(eval $(call handoff_level,final_lp,katydid_pcu,$(FINAL_LP_TOP_DIR),$(FINAL_LP_SLICE_DIR)))

# Every resolved file against the sourcing constraints it came from, each in a session of its own at
# each corner, and against the port paths of every finished sign-off run of the same layout
handoff-sdc-check: handoff-sdc
	@mkdir -p $(HANDOFF_SDC_CHECK_DIR)
	@python3 scripts/check_handoff_sdc.py --work $(HANDOFF_SDC_CHECK_DIR) --sdc-dir $(HANDOFF_SDC_DIR) \
	  --cpus $(HANDOFF_CPUS) --jobs $(HANDOFF_JOBS) --layout-tool $(OPEN_LAYOUT) --flow-home $(FLOW_HOME) \
	  $(addprefix --case ,$(HANDOFF_SDC_CASES))

# The check must refuse two copies of the base slice's functional file at TT: one with an input budget
# 10 ps longer, and one that sources the sign-off file again. Each must fail for its own reason.
HANDOFF_SDC_NEGATIVE_DIR := build/checks/handoff_sdc_negative

handoff-sdc-changed: $(HANDOFF_SDC_DIR)/base/pcu_slice/pcu_slice.func.tt.sdc
	@rm -rf $(HANDOFF_SDC_NEGATIVE_DIR) && mkdir -p $(HANDOFF_SDC_NEGATIVE_DIR)
	@sed '0,/^set_input_delay 470.0000 /s//set_input_delay 480.0000 /' $< > $(HANDOFF_SDC_NEGATIVE_DIR)/budget.sdc
	@sed '/^set_units /a source /opt/signoff/sdc.tcl' $< > $(HANDOFF_SDC_NEGATIVE_DIR)/sourcing.sdc
	@if cmp -s $< $(HANDOFF_SDC_NEGATIVE_DIR)/budget.sdc || cmp -s $< $(HANDOFF_SDC_NEGATIVE_DIR)/sourcing.sdc; then \
	  echo "handoff-sdc-changed: FAIL, a copy came out unchanged"; exit 1; \
	fi
	@for copy in budget sourcing; do \
	  status=0; \
	  python3 scripts/check_handoff_sdc.py --work $(HANDOFF_SDC_NEGATIVE_DIR)/$$copy --sdc-dir $(HANDOFF_SDC_DIR) \
	    --cpus $(HANDOFF_CPUS) --jobs $(HANDOFF_JOBS) --layout-tool $(OPEN_LAYOUT) --flow-home $(FLOW_HOME) \
	    --case $(filter base:pcu_slice:%,$(HANDOFF_SDC_CASES)) --only func:tt \
	    --resolved $(HANDOFF_SDC_NEGATIVE_DIR)/$$copy.sdc > $(HANDOFF_SDC_NEGATIVE_DIR)/$$copy.out 2>&1 || status=$$?; \
	  grep -h '^handoff-sdc-check: FAIL' $(HANDOFF_SDC_NEGATIVE_DIR)/$$copy.out || true; \
	  if [ $$status -eq 0 ]; then echo "handoff-sdc-changed: FAIL, the check passed $$copy.sdc"; exit 1; fi; \
	done
	@grep -q 'the constraints read back differ' $(HANDOFF_SDC_NEGATIVE_DIR)/budget.out \
	  && grep -q 'source is not an SDC command' $(HANDOFF_SDC_NEGATIVE_DIR)/sourcing.out \
	  || { echo "handoff-sdc-changed: FAIL, a copy was refused for another reason"; exit 1; }
	@echo "handoff-sdc-changed: PASS, the check refused the changed budget and the sourcing line"

# The pin table must refuse a pin that is off every die edge, and name that pin alone.
PIN_TABLE_CASE ?= tests/cases/pin_off_edge.def

pin-table-off-edge:
	@status=0; \
	messages=$$(python3 scripts/pin_table.py $(PIN_TABLE_CASE) 2>&1 > /dev/null) || status=$$?; \
	echo "$$messages"; \
	if [ $$status -eq 0 ]; then echo "pin-table-off-edge: FAIL, the table was written"; exit 1; fi; \
	if [ "$$(echo "$$messages" | grep -c 'is off every die edge')" != 1 ] \
	   || ! echo "$$messages" | grep -q '^pin_table: pin_off_edge: pin stray_out .* is off every die edge$$'; then \
	  echo "pin-table-off-edge: FAIL, not refused for stray_out alone"; exit 1; \
	fi; \
	echo "pin-table-off-edge: PASS, refused as it must be"
