RUN ?= $(BUILD)/signoff/release
OUT ?= $(BUILD)/power/$(notdir $(RUN))
POWER_CASE_DIR := $(BUILD)/power/cases

.PHONY: power-breakdown power-breakdown-case

power-breakdown:
	@mkdir -p $(OUT)
	@POWER_RUN=$(RUN) POWER_OUT=$(OUT) openroad -no_init -exit scripts/power_breakdown.tcl > $(OUT)/power_breakdown.log 2>&1; \
	status=$$?; grep -h -e '^error' -e '^Error' -e '^annotated' -e '^clock tree' -e '^mismatch' -e '^groups' -e '^wrote' \
	  $(OUT)/power_breakdown.log; test $$status -eq 0
	python3 scripts/power_breakdown.py --run $(RUN) --out $(OUT) --period-ns $(GRADE_PERIOD) \
	  --label "$(notdir $(RUN)), $(GRADE)" > $(OUT)/breakdown.log
	@tail -n 1 $(OUT)/breakdown.log

# sign-off's instance table with one memory's line cut out must stop the script
power-breakdown-case:
	@mkdir -p $(POWER_CASE_DIR)
	sed -f tests/cases/power_instance_cut.sed $(RUN)/power/instances.tsv > $(POWER_CASE_DIR)/instances.tsv
	@POWER_RUN=$(RUN) POWER_OUT=$(POWER_CASE_DIR) POWER_TABLE=$(POWER_CASE_DIR)/instances.tsv \
	  openroad -no_init -exit scripts/power_breakdown.tcl > $(POWER_CASE_DIR)/power_breakdown.log 2>&1; \
	status=$$?; grep -h -e '^error' -e '^Error' $(POWER_CASE_DIR)/power_breakdown.log; \
	echo "power_instance_cut: exit $$status"; \
	test $$status -eq 1 && grep -q '^error: .*u_macro is not in .*instances.tsv' $(POWER_CASE_DIR)/power_breakdown.log
