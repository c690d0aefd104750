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
