# Netlists, DEF and GDS of every revision against release 1.4's, which a later release must keep

LAYOUT_HASHES := runs/release_1_4_layouts.sha256
LAYOUT_HASH_KINDS := synth.v 6_final.v 6_final.def 6_final.gds
LAYOUT_HASH_DIRS := build/pcu_slice build/katydid_pcu \
  build/final/pcu_slice build/final/katydid_pcu build/final_m1/pcu_slice build/final_m1/katydid_pcu \
  build/final_m2/katydid_pcu build/fast/pcu_slice build/fast/katydid_pcu \
  build/final_lp/pcu_slice build/final_lp/katydid_pcu
LAYOUT_HASH_FILES := $(foreach dir,$(LAYOUT_HASH_DIRS),$(addprefix $(dir)/,$(LAYOUT_HASH_KINDS)))
LAYOUT_HASH_NEGATIVE := build/checks/layout_hashes_negative

.PHONY: layout-hashes layout-hashes-check layout-hashes-changed

# Run once, in a build of the release that the list records
layout-hashes:
	python3 scripts/layout_hashes.py $(LAYOUT_HASH_FILES) --write $(LAYOUT_HASHES)

layout-hashes-check:
	python3 scripts/layout_hashes.py $(LAYOUT_HASH_FILES) --check $(LAYOUT_HASHES)

# The check must refuse a final_lp slice GDS with one byte changed
layout-hashes-changed: build/final_lp/pcu_slice/6_final.gds
	@rm -rf $(LAYOUT_HASH_NEGATIVE) && mkdir -p $(LAYOUT_HASH_NEGATIVE)/build/final_lp/pcu_slice
	@for path in $(LAYOUT_HASH_FILES); do mkdir -p $(LAYOUT_HASH_NEGATIVE)/$$(dirname $$path); \
	  ln -s $(CURDIR)/$$path $(LAYOUT_HASH_NEGATIVE)/$$path; done
	@rm $(LAYOUT_HASH_NEGATIVE)/build/final_lp/pcu_slice/6_final.gds
	@python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[-3] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' build/final_lp/pcu_slice/6_final.gds \
	  $(LAYOUT_HASH_NEGATIVE)/build/final_lp/pcu_slice/6_final.gds
	@if (cd $(LAYOUT_HASH_NEGATIVE) && python3 $(CURDIR)/scripts/layout_hashes.py $(LAYOUT_HASH_FILES) \
	    --check $(abspath $(LAYOUT_HASHES))) > $(LAYOUT_HASH_NEGATIVE)/check.log 2>&1; then \
	  echo "layout-hashes-changed: a changed GDS passed the check"; exit 1; fi
	@cat $(LAYOUT_HASH_NEGATIVE)/check.log
	@grep -qx 'layout_hashes: build/final_lp/pcu_slice/6_final.gds differs' $(LAYOUT_HASH_NEGATIVE)/check.log \
	  && grep -q '^layout_hashes: FAIL, 1 of ' $(LAYOUT_HASH_NEGATIVE)/check.log \
	  || { echo "layout-hashes-changed: the check failed for another reason"; exit 1; }
	@echo "layout-hashes-changed: the changed GDS failed the check, as it must"
