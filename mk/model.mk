MODEL_DIR := build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MURPHI_MODELS := lrc_messages lrc_pipeline

.PHONY: model model-test
.SECONDARY: $(foreach name,$(MURPHI_MODELS),$(MODEL_DIR)/$(name).c $(MODEL_DIR)/$(name).verifier)

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MURPHI_MODELS)))

$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@rm -f $@
	timeout $(MODEL_TIME_LIMIT) stdbuf -oL $< > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: cut off after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	grep -q 'No error found' $(MODEL_DIR)/$*.log || { grep -v 'liveness constraints\|states explored' $(MODEL_DIR)/$*.log | tail -40; echo "$*: failed, see $(MODEL_DIR)/$*.log"; exit 1; }; \
	[ $$status -eq 0 ] || { echo "$*: verifier exit $$status"; exit 1; }
	@grep 'rules fired in' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/$*: /'
	@touch $@

model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model
