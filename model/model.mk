# Performance and protocol models

MODEL_DIR := model
MODEL_BUILD := build/model
PYTHON ?= python3
RUMUR ?= rumur
RUMUR_FLAGS := --deadlock-detection stuttering --threads 4
MODEL_CFLAGS := -O2 -mcx16

# Each message-model run is the one source with its constants set by sed.
# name: entries packets resets variant agent_any_class
LINK_RUNS := traffic reset agents
LINK_traffic := 2 4 0 0 false
LINK_reset := 2 2 1 0 false
LINK_agents := 2 6 0 1 false
LINK_any_class := 2 6 0 2 true

.PHONY: model model-cycle model-murphi model-counterexamples

model: model-cycle model-murphi

model-cycle: | $(MODEL_BUILD)
	$(PYTHON) $(MODEL_DIR)/switch_model.py --explore | tee $(MODEL_BUILD)/switch_model.log
	$(PYTHON) $(MODEL_DIR)/switch_model.py --explore --class-rule priority | tee $(MODEL_BUILD)/switch_model_priority.log

model-murphi: $(addprefix $(MODEL_BUILD)/link_,$(addsuffix .pass,$(LINK_RUNS))) \
              $(MODEL_BUILD)/allocation_loop.pass

# runs that must fail, to show the models catch the hazards they guard
model-counterexamples: $(MODEL_BUILD)/link_any_class.fail $(MODEL_BUILD)/late_free.fail

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/link_%.m: $(MODEL_DIR)/murphi/link_protocol.m | $(MODEL_BUILD)
	set -- $(LINK_$*); sed -e "s/^  ENTRIES: .*;/  ENTRIES: $$1;/" \
	    -e "s/^  PACKETS: .*;/  PACKETS: $$2;/" -e "s/^  RESETS: .*;/  RESETS: $$3;/" \
	    -e "s/^  VARIANT: .*;/  VARIANT: $$4;/" -e "s/^  AGENT_ANY_CLASS: .*;/  AGENT_ANY_CLASS: $$5;/" \
	    $< > $@

$(MODEL_BUILD)/allocation_loop.m: $(MODEL_DIR)/murphi/allocation_loop.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/late_free.m: $(MODEL_DIR)/murphi/allocation_loop.m | $(MODEL_BUILD)
	sed -e "s/^  FREE_BESIDE_GRANT: true;/  FREE_BESIDE_GRANT: false;/" $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) $< -o $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	timeout 300 ./$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	@grep -E "states, .* rules fired|cover" $(MODEL_BUILD)/$*.log
	touch $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	@echo "model: expecting a counterexample from $*"
	timeout 300 ./$< > $(MODEL_BUILD)/$*.log 2>&1; test $$? -eq 1
	@grep -A2 "error trace for" $(MODEL_BUILD)/$*.log
	touch $@
