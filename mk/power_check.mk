# power check: the locked bench and the power-recovery bench under a checker of the
# read-skip rule and the clock gate rules; every run of both benches
CHECK_DIR := $(BUILD)/power_check
MUTANT_DIR := $(BUILD)/power_mutants
MUTANTS ?= $(sort $(filter-out tests/mutants/r1_%,$(wildcard tests/mutants/*.sed)))

.PHONY: power-check power-check-case power-mutants

power-check:
	@GRADE_DEFINE=$(GRADE_DEFINE) GRADE_PERIOD=$(GRADE_PERIOD) BENCH_RUNS="$(BENCH_RUNS)" POWER_RUNS="$(POWER_RUNS)" \
	  scripts/power_check.sh rtl $(CHECK_DIR)

# known clean never taken: every bench run must still pass and the power check alone must fail
power-check-case:
	@rm -rf $(CHECK_DIR)/case && mkdir -p $(CHECK_DIR)/case && cp -r rtl $(CHECK_DIR)/case/rtl
	@sed -i -f tests/cases/power_check_clean_ignored.sed $(CHECK_DIR)/case/rtl/lrc_hazard.v
	@if diff -rq rtl $(CHECK_DIR)/case/rtl > /dev/null; then echo "power-check-case: the sed changes nothing"; exit 1; fi
	@GRADE_DEFINE=$(GRADE_DEFINE) GRADE_PERIOD=$(GRADE_PERIOD) BENCH_RUNS="$(BENCH_RUNS)" POWER_RUNS="$(POWER_RUNS)" \
	  scripts/power_check.sh $(CHECK_DIR)/case/rtl $(CHECK_DIR)/case/check > $(CHECK_DIR)/case/check.log 2>&1; \
	if grep -q '^bench .*: FAIL' $(CHECK_DIR)/case/check.log || grep -q '^BUILD FAIL' $(CHECK_DIR)/case/check.log; then \
	  grep -e '^bench .*: FAIL' -e '^BUILD FAIL' $(CHECK_DIR)/case/check.log; echo "power-check-case: a bench run failed, see $(CHECK_DIR)/case/check.log"; exit 1; \
	elif grep -qx 'POWER CHECK FAIL' $(CHECK_DIR)/case/check.log && grep -q '^read_clean .* violations [1-9]' $(CHECK_DIR)/case/check.log; then \
	  grep '^read_clean' $(CHECK_DIR)/case/check.log; echo "power-check-case: caught"; \
	else \
	  echo "power-check-case: missed, see $(CHECK_DIR)/case/check.log"; exit 1; \
	fi

power-mutants:
	@GRADE=$(GRADE) GRADE_DEFINE=$(GRADE_DEFINE) GRADE_PERIOD=$(GRADE_PERIOD) BENCH_RUNS="$(BENCH_RUNS)" POWER_RUNS="$(POWER_RUNS)" \
	  scripts/power_mutants.sh $(MUTANT_DIR) $(MUTANTS)
