# Murphi models of the version and refresh protocol

BUILD := ../build/model
MODELS := messages pipeline

RUMUR := rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 2
LIMIT := 300

# OFF lists protective rules to switch off, for example OFF=SET_WINS.
# CHANGES overrides the change budget of both models.
OFF :=
CHANGES :=
TRACE := diff
SYMMETRY := heuristic

.PHONY: run clean

run: $(MODELS:%=check-%)

# Every rule named in OFF must exist in the model, or the run is refused
# rather than passing on an unchanged model.
check-%: %.m
	@mkdir -p $(BUILD)
	@cp $< $(BUILD)/$*.m
	@for rule in $(OFF); do \
	  grep -q "^  $$rule : true;" $(BUILD)/$*.m || { echo "$*: no rule $$rule"; exit 1; }; \
	  sed -i "s/^  $$rule : true;/  $$rule : false;/" $(BUILD)/$*.m; \
	done
	@if [ -n "$(CHANGES)" ]; then \
	  grep -q "^  CHANGES : [0-9]*;" $(BUILD)/$*.m || { echo "$*: no change budget"; exit 1; }; \
	  sed -i "s/^  CHANGES : [0-9]*;/  CHANGES : $(CHANGES);/" $(BUILD)/$*.m; \
	fi
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off \
	  --counterexample-trace $(TRACE) --symmetry-reduction $(SYMMETRY) --colour off \
	  --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "$*: checking, at most $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v 'states explored in\|liveness constraints proved' $(BUILD)/$*.log > $(BUILD)/$*.summary; \
	grep -A2 'State Space Explored' $(BUILD)/$*.summary | grep 'states,'; \
	echo "$*: exit $$status after $$((end - start)) s, log in $(BUILD)/$*.log"; \
	if [ $$status -eq 124 ]; then echo "$*: cut off after $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep -A2 'error trace for\|violated\|failed\|not hit' $(BUILD)/$*.summary | grep -v '^$$\|^--\|Startstate' | head -6; exit 1; fi; \
	grep -q 'No error found' $(BUILD)/$*.log || { echo "$*: no verdict in the log"; exit 1; }

clean:
	rm -rf $(BUILD)
