# Structure of the core clock trees of the routed base, final_m2 and final_lp levels, for the run
# records. The final_m2 slices are final_m1's. No target depends on a layout, so none is rebuilt here.

TREE_DIR := build/checks/clock_tree
TREE_CPUS ?= 4-6
TREE_LEVELS := base/pcu_slice final_m1/pcu_slice final_lp/pcu_slice base/katydid_pcu final_m2/katydid_pcu \
  final_lp/katydid_pcu


.PHONY: clock-trees
clock-trees: PNR_THREADS = 3
clock-trees:
	@mkdir -p $(TREE_DIR)
	@status=0; \
	for run in $(TREE_LEVELS); do \
	  revision=$${run%/*}; level=$${run#*/}; \
	  case $$revision in base) db=build/$$level/6_final.odb; lef=build/pcu_slice/pcu_slice.lef;; \
	    final_m2) db=build/final_m2/$$level/6_final.odb; lef=build/final_m1/pcu_slice/pcu_slice.lef;; \
	    *) db=build/$$revision/$$level/6_final.odb; lef=build/$$revision/pcu_slice/pcu_slice.lef;; esac; \
	  test -f $$db || { echo "clock-trees: $$db is missing"; status=1; continue; }; \
	  TREE_DB=$$db TREE_CLOCK=clk_core TREE_OUT=$(TREE_DIR)/$${revision}_$$level.txt SLICE_LEF=$$lef \
	    FLOW_HOME=$(FLOW_HOME) taskset -c $(TREE_CPUS) $(PNR_RUN) scripts/clock_tree.tcl \
	    > $(TREE_DIR)/$${revision}_$$level.log 2>&1 || { echo "clock-trees: $$run stopped"; status=1; continue; }; \
	  echo "== $$run"; sed -n '2,7p' $(TREE_DIR)/$${revision}_$$level.txt; \
	done; \
	exit $$status
