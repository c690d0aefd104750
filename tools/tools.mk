# Tool commands and options for the Makefile and flow/pnr.mk

SYNTH := gatesyn
PNR := laypnr
# A layout script runs in batch and exits at its end. Stage scripts source the
# hooks in tools/hooks/ for settings that only this tool has.
PNR_RUN = env PNR_HOOKS=$(CURDIR)/tools/hooks $(PNR) -threads $(PNR_THREADS) -no_splash -exit
SIM := poppy
EQUIV := eqcheck

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Synthesis and equivalence run on a fixed set of cores.
SYNTH_THREADS ?= 8
SYNTH_CPUS ?= 0-7
PINNED := taskset -c $(SYNTH_CPUS)

# Slow-corner Liberty for synthesis, standard cells first
SYNTH_VT ?= LVT
SYNTH_LIBERTY := $(foreach vt,$(SYNTH_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x64.lib \
  $(LIB_DIR)/fakeram7_64x256.lib \
  $(LIB_DIR)/fakeram_256x128.lib

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# $(call synthesize,TOP,REPORT_DIR,NETLIST,FILES,SDC,BLACK_BOXES,RESETS)
define synthesize
	@mkdir -p $(2)
	@printf '%s\n' $(4) > $(2)/rtl.f
	@echo "synthesis: $(1) -> $(3)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_NETLIST=$(3) SYNTH_FILES=$(2)/rtl.f SYNTH_SDC=$(5) \
	  SYNTH_BLACKBOX='$(6)' SYNTH_RESETS='$(7)' SYNTH_LIBERTY='$(strip $(SYNTH_LIBERTY))' \
	  SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(PINNED) $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -n 20 $(2)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|FLOW-046' $(2)/synth.log || true
	@cat $(2)/summary.rpt
endef

# Equivalence reads every threshold flavour that placement and repair may choose.
EQUIV_LIBERTY := $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x64.lib \
  $(LIB_DIR)/fakeram7_64x256.lib \
  $(LIB_DIR)/fakeram_256x128.lib

# Tap cells carry no logic and have no Liberty view.
EQUIV_IGNORED_CELLS := TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL

# Mapping of an ECO patch onto the spare kinds. The caller puts PATCH_RTL, PATCH_TOP, PATCH_CELLS and
# PATCH_NETLIST into the environment.
PATCH_LIBERTY := $(filter %_LVT_SS_nldm_211120.lib.gz %_LVT_SS_nldm_220122.lib.gz,$(EQUIV_LIBERTY))
PATCH_MAP = env PATCH_LIBERTY='$(PATCH_LIBERTY)' PATCH_THREADS=$(SYNTH_THREADS) $(PINNED) $(SYNTH) tools/patch_map.tcl

EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_WALL_S ?= 1800

comma := ,
empty :=
space := $(empty) $(empty)

# $(call equiv_run,TOP,WORK_DIR,NETLIST,RTL_FILES,CLOCKS,STAGE_DIRS,BLACK_BOXES)
# The checker refuses inputs in its working folder and paths through a link, so the inputs are
# copied one folder below the resolved working folder. Scan outputs are taken off both sides and
# scan_en is held at 0, since the RTL ties scan_out until the chains are stitched. With more than one
# clock the control rule is off, so glitches and clock crossings are not judged there. The checker's
# exit status is left in WORK_DIR/exit_status for the caller to judge.
define equiv_run
	@rm -rf $(2) && mkdir -p $(2)/in
	@echo "equivalence: $(3) against the RTL of $(1)"
	@$(PINNED) $(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --blackbox ,$(7)) \
	  --remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 \
	  || { tail -n 20 $(2)/ref.log; exit 1; }
	@python3 tools/strip_ports.py scan_out < $(3) > $(2)/in/net.v
	@number=0; for stages in $(6); do number=$$((number + 1)); cp -r $$stages $(2)/in/stages_$$number; done
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(call yaml_list,$(EQUIV_LIBERTY))]"; \
	   echo "ignored_cells: [$(call yaml_list,$(EQUIV_IGNORED_CELLS))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(call yaml_list,$(5))]"; \
	   $(if $(word 2,$(5)),echo "control_rule: off";) \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: [$(call yaml_list,$(addprefix in/stages_,$(call counting,$(6))))]"; \
	   echo "threads: $(SYNTH_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eq.log'"; } > $(2)/job.yaml
	@cd $$(realpath $(2)); status=0; \
	  $(PINNED) $(EQUIV) --config job.yaml > eq.out 2>&1 || status=$$?; \
	  echo $$status > exit_status; \
	  grep -h 'Verdict' eq.out || tail -n 5 eq.out
endef

# 'a', 'b' for a YAML list, and 1 2 .. N for N words
yaml_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))
counting = $(if $(1),$(call counting,$(wordlist 2,$(words $(1)),$(1))) $(words $(1)))

# $(call prove,TOP,WORK_DIR,NETLIST,RTL_FILES,CLOCKS,STAGE_DIRS[,BLACK_BOXES])
define prove
$(call equiv_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
	@status=$$(cat $(2)/exit_status); \
	  test "$$status" = 0 || { echo "equivalence: exit $$status, not proved"; exit 1; }
endef

# A routed proof passes only at exit 0 with every compare point compared and none left open.
EQUIV_REPORT := python3 tools/equiv_report.py

# $(call prove_routed,TOP,WORK_DIR,NETLIST,RTL_FILES,CLOCKS,STAGE_DIRS[,BLACK_BOXES])
define prove_routed
$(call equiv_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
	@$(EQUIV_REPORT) $(2)
endef

# $(call prove_difference,TOP,WORK_DIR,NETLIST,RTL_FILES,CLOCKS,STAGE_DIRS[,BLACK_BOXES]) passes only
# where the checker proves the two designs different (exit 1).
define prove_difference
$(call equiv_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
	@$(EQUIV_REPORT) --expect-difference $(2)
endef

# The machine must carry every tool that the flow and sign-off run.
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) openroad signoff verilator yosys sby; do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: $(SYNTH_VERSION); $(EQUIV_VERSION); $$($(PNR) -version 2>&1 | head -n 1); $$($(SIM) --version 2>&1 | head -n 1)"

# Simulator runs of the project's own checks: a file list, a top and defines.
# A gate-level run takes the kit's cell models with their timing paths and
# checks off, since the netlists carry no delays.
SIM_TIMEOUT ?= 600

# $(call simulate,LOG,FILE_LIST,TOP,DEFINES,INCLUDE_DIR,GATE_LEVEL,PLUSARGS)
simulate = timeout $(SIM_TIMEOUT) $(SIM) sim -f $(2) --top $(3) --seed 1 $(addprefix +define+,$(4)) $(7) \
  $(addprefix -I ,$(5)) $(if $(6),-nospecify) > $(1) 2>&1
