BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300

bank_memory_DEADLOCK := stuck
bank_pipeline_DEADLOCK := off

# run one verifier at a time so that no more than THREADS threads are used
.NOTPARALLEL:
.SECONDARY:

.PHONY: all model bank_memory bank_pipeline clean

all: model

model: bank_memory bank_pipeline

bank_memory bank_pipeline: %: $(BUILD)/%_verifier
	@echo "checking $@"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -E 'cover|No error|error\(s\) found|states, .* rules fired' $(BUILD)/$@.log; \
	if [ $$status -eq 124 ]; then echo "$@: ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$@: failed, see $(BUILD)/$@.log"; exit 1; fi

$(BUILD)/%_verifier: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
