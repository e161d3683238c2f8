MODEL_DIR := build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
# the variants run on one thread: on two, the search order changes from run to run and a
# variant may stop first on another property than the one named for it
MODEL_CASE_THREADS ?= 1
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

# each variant must stop the pipeline model with the error named beside it, and the
# model itself must pass
MODEL_CASES := model_clean_without_summary:skipped.read.of.a.row.that.is.not.clean \
  model_skip_takes_read:a.merge.takes.only.a.read.clocked.for.its.own.beat \
  model_release_before_zero:flush.missed.a.dirty.row

.PHONY: model-cases

model-cases: $(MODEL_DIR)/lrc_pipeline.pass
	@mkdir -p $(MODEL_DIR)/cases
	@failed=0; \
	for case in $(MODEL_CASES); do \
	  name=$${case%%:*}; error=$${case#*:}; \
	  sed -f tests/cases/$$name.sed model/murphi/lrc_pipeline.m > $(MODEL_DIR)/cases/$$name.m; \
	  if cmp -s model/murphi/lrc_pipeline.m $(MODEL_DIR)/cases/$$name.m; then echo "$$name: variant unchanged"; failed=1; continue; fi; \
	  rumur --threads $(MODEL_CASE_THREADS) --pack-state off --deadlock-detection stuttering \
	    --output $(MODEL_DIR)/cases/$$name.c $(MODEL_DIR)/cases/$$name.m \
	    && cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/cases/$$name.verifier $(MODEL_DIR)/cases/$$name.c -lpthread \
	    || { echo "$$name: did not build"; failed=1; continue; }; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/cases/$$name.verifier > $(MODEL_DIR)/cases/$$name.log 2>&1; \
	  if grep -q "$$error" $(MODEL_DIR)/cases/$$name.log && ! grep -q 'No error found' $(MODEL_DIR)/cases/$$name.log; then \
	    echo "caught: $$name"; \
	  else \
	    echo "missed: $$name, see $(MODEL_DIR)/cases/$$name.log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
