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
