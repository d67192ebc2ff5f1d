# MODEL CHECKING

MODEL_BUILD := build/model
MODEL_NAMES := rac_protocol rac_protocol_final rac_pipeline rac_pipeline_final
# Each copy leaves out or reverts one rule and must stop on the check named here with an error trace.
MODEL_BROKEN := rac_protocol_final_broken_f1 rac_protocol_final_broken_f2 rac_pipeline_final_broken
rac_protocol_final_broken_f1_ERROR := miss request repeats a word
rac_protocol_final_broken_f2_ERROR := reads of one word returned out of order
rac_pipeline_final_broken_ERROR := forwarded a beat that the cache does not hold

MODEL_THREADS := 12
# The pipeline model with registered picks took 431 s on 4 threads.
MODEL_SECONDS := 900

.PHONY: model model-force

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).pass) \
       $(foreach name,$(MODEL_BROKEN),$(MODEL_BUILD)/$(name).caught)

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only on a zero exit, the verdict line and the state count.
# The stamp is rewritten on every call, so a model is never taken as passed from an old run.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier model-force
	rm -f $@
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then grep -A2 'error trace for' $(MODEL_BUILD)/$*.log; echo "$*: failed, see $(MODEL_BUILD)/$*.log"; exit 1; fi
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_BUILD)/$*.log > $@
	echo "$*: $$(sed 's/^[[:space:]]*//' $@)"

model-force:

# BROKEN COPIES

# A broken copy that passes, runs out of time or stops on another check fails the target.
$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.verifier model-force
	rm -f $@
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -eq 0 ]; then echo "$*: no error found in a broken copy"; exit 1; fi
	grep -A2 'error trace for' $(MODEL_BUILD)/$*.log | grep -qF '$($*_ERROR)' \
	  || { echo "$*: did not stop on '$($*_ERROR)', see $(MODEL_BUILD)/$*.log"; exit 1; }
	grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_BUILD)/$*.log > $@
	echo "$*: stopped on '$($*_ERROR)' after $$(sed 's/^[[:space:]]*//' $@)"
