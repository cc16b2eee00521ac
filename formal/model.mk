# =============================================================================
# model.mk  --  protocol model checks, outside CI
# =============================================================================

MODEL_DIR     := $(BUILD)/formal
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
MODELS        := epoch_protocol bank_pipeline

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODELS)))

$(MODEL_DIR)/%.c: formal/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --colour off $< --output $@

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that times out or ends without "No error found" fails.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 '^State Space Explored' $(MODEL_DIR)/$*.log | tail -1; \
	echo "$*: exit $$status after $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, over $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  grep -A4 'error trace for' $(MODEL_DIR)/$*.log; echo "$*: FAIL"; exit 1; fi; \
	touch $@
