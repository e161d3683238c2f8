-include tools/sim.mk

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := lrc_updater_tb
BENCH_FILES := tb/lrc_updater_tb.sv
BENCH_SOURCES ?= +define+$(GRADE_DEFINE) -f rtl/files.f $(wildcard tb/models/*.v)
BENCH_PERIOD ?= $(GRADE_PERIOD)
BENCH_TIMEOUT ?= 300
BENCH_BIN := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

# one word a run, with commas between plusargs
BENCH_RUNS ?= test=workload test=sparse test=hazard test=flush test=errors test=regs \
  test=reset_core test=reset_cfg test=random,seed=1 test=random,seed=2 test=vectors test=passes

.PHONY: bench bench4 bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES) $(wildcard rtl/*.sv rtl/*.v rtl/files.f tb/models/*.v)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/verilator -j 4 $(BENCH_SOURCES) $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/verilator.log; exit 1; }

# a run passes when its last line is BENCH PASS, the simulator's own closing report aside
bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr '=,' '_-'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $(BENCH_BIN) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS $$run ($$seconds s)"; \
	  else \
	    echo "FAIL $$run ($$seconds s), see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0

bench4:
	@mkdir -p $(BENCH_DIR)/four_state
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr '=,' '_-'); \
	  log=$(BENCH_DIR)/four_state/$$name.log; \
	  timeout $(BENCH_TIMEOUT) $(SIM4) $(BENCH_SOURCES) $(BENCH_FILES) \
	    +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed in the four-state simulator"; \
	test $$failed -eq 0

# the merge check must stop a run of an accumulator whose read clock misses beats that the merge reads
BENCH_CASE_DIR := $(BENCH_DIR)/cases/accumulator_read_not_clocked

.PHONY: bench-cases

bench-cases:
	@mkdir -p $(BENCH_CASE_DIR)
	@sed -f tests/cases/accumulator_read_not_clocked.sed rtl/lrc_accumulator.sv > $(BENCH_CASE_DIR)/lrc_accumulator.sv
	@if cmp -s rtl/lrc_accumulator.sv $(BENCH_CASE_DIR)/lrc_accumulator.sv; then echo "variant unchanged"; exit 1; fi
	@sed 's|^rtl/lrc_accumulator.sv$$|$(BENCH_CASE_DIR)/lrc_accumulator.sv|' rtl/files.f > $(BENCH_CASE_DIR)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_CASE_DIR)/verilator -j 4 +define+$(GRADE_DEFINE) -f $(BENCH_CASE_DIR)/files.f \
	  $(wildcard tb/models/*.v) $(BENCH_FILES) > $(BENCH_CASE_DIR)/verilator.log 2>&1 \
	  || { tail -n 40 $(BENCH_CASE_DIR)/verilator.log; exit 1; }
	@line=$$(grep -n 'take_read && !update_clocked' rtl/lrc_accumulator.sv | cut -d: -f1); \
	timeout $(BENCH_TIMEOUT) $(BENCH_CASE_DIR)/verilator/V$(BENCH_TOP) +test=hazard +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_CASE_DIR)/hazard.log 2>&1; \
	if [ -n "$$line" ] && grep -q "lrc_accumulator.sv:$$line: Assertion failed" $(BENCH_CASE_DIR)/hazard.log; then \
	  echo "caught: accumulator_read_not_clocked"; \
	else \
	  echo "missed: accumulator_read_not_clocked, see $(BENCH_CASE_DIR)/hazard.log"; exit 1; \
	fi
