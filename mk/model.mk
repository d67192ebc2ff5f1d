# MODEL CHECKING

MODEL_BUILD := build/model
MODEL_NAMES := rac_protocol rac_pipeline
MODEL_THREADS := 12
# The pipeline model with registered picks took 431 s on 4 threads.
MODEL_SECONDS := 900

.PHONY: model model-force

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).pass)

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
