# model targets
MODEL_BUILD ?= $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODELS := reweight_link reassembler
MUTANTS := reweight_link_load_any reassembler_no_bad_marker

.PHONY: model model-tools model-mutants
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.verifier

model-tools:
	command -v rumur > /dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)

model: model-tools $(MODELS:%=$(MODEL_BUILD)/%.pass) model-mutants

model-mutants: $(MUTANTS:%=$(MODEL_BUILD)/%.fail)

$(MODEL_BUILD)/%.m: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# A mutant weakens one rule, and its model must then report an error
$(MODEL_BUILD)/reweight_link_load_any.m: model/murphi/reweight_link.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  RESYNC_LOADS_ANY_COUNTDOWN: false;/  RESYNC_LOADS_ANY_COUNTDOWN: true;/' $< > $@
	grep -q 'RESYNC_LOADS_ANY_COUNTDOWN: true;' $@

# Either rule alone catches a lost countdown-0 fields word on the only scheduled lane
$(MODEL_BUILD)/reassembler_no_bad_marker.m: model/murphi/reassembler.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  GAP_IS_SLIP: true;/  GAP_IS_SLIP: false;/' -e 's/^  BAD_MARKER_ENTRY: true;/  BAD_MARKER_ENTRY: false;/' $< > $@
	grep -q 'GAP_IS_SLIP: false;' $@
	grep -q 'BAD_MARKER_ENTRY: false;' $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck $< -o $(MODEL_BUILD)/$*.c
	cc -O2 -mcx16 -pthread -o $@ $(MODEL_BUILD)/$*.c

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || true
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tee $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || true
	grep -q 'error(s) found' $(MODEL_BUILD)/$*.log
	grep -m1 -A2 'The following is the error trace' $(MODEL_BUILD)/$*.log | tail -1 | tee $@
