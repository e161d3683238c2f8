POWER_DIR := $(BUILD)/power
POWER_TOP := lrc_power_tb
POWER_FILES := tests/lrc_power_tb.sv
POWER_JOBS ?= 3
POWER_TIMEOUT ?= 120
POWER_RUNS ?= test=p1_idle_flush test=p1_one_row test=p1_many_flushes test=p1_many_backpressure \
  test=p2_reset_idle_flush test=p2_reset_credit test=p2_reset_egress_held \
  test=p4_after_flush test=p4_clean_rows test=p4_forwarding test=p4_random test=counter_carry

# the RTL sources of files.f, taken from the folder given
power_sources = +define+$(GRADE_DEFINE) $$(sed "s|^rtl/|$(1)/|" rtl/files.f) $(wildcard tb/models/*.v)

# $(1) object folder, $(2) top, $(3) bench files, $(4) RTL folder
define power_build
{ mkdir -p $(1) && \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module $(2) -Mdir $(1) -j $(POWER_JOBS) \
    $(call power_sources,$(4)) $(3) > $(1)/verilator.log 2>&1; }
endef

# $(1) binary, $(2) log folder, $(3) runs; a run passes when its last line is BENCH PASS
define power_runs
failed=0; \
for run in $(3); do \
  log=$(2)/$$(echo $$run | tr '=,' '_-').log; \
  start=$$(date +%s.%N); \
  timeout $(POWER_TIMEOUT) $(1) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(GRADE_PERIOD) > $$log 2>&1; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
    echo "PASS $$run ($$seconds s)"; \
  else \
    echo "FAIL $$run ($$seconds s), see $$log"; failed=$$((failed + 1)); \
  fi; \
done
endef

POWER_BIN := $(POWER_DIR)/verilator/V$(POWER_TOP)

.PHONY: bench-power bench-power-cases bench-power-cases-new skip-count

$(POWER_BIN): $(POWER_FILES) $(wildcard rtl/*.sv rtl/*.v rtl/files.f tb/models/*.v)
	@$(call power_build,$(POWER_DIR)/verilator,$(POWER_TOP),$(POWER_FILES),rtl) \
	  || { tail -n 40 $(POWER_DIR)/verilator/verilator.log; exit 1; }

bench-power: $(POWER_BIN)
	@$(call power_runs,$(POWER_BIN),$(POWER_DIR),$(POWER_RUNS)); \
	echo "$$failed of $(words $(POWER_RUNS)) power-recovery runs failed ($(GRADE), $(GRADE_PERIOD) ns)"; \
	test $$failed -eq 0

# planted faults: NAME:FILE:RUNS, the fault in tests/cases/power_NAME.sed (applied to rtl/FILE) or
# tests/cases/power_NAME.patch; every run listed must fail on the planted copy
POWER_CASES ?= \
  egress_bank_first_push:lrc_egress_fifo.v:test=p1_idle_flush+test=p1_one_row \
  egress_flags_held_idle:lrc_egress_fifo.v:test=p1_one_row+test=p1_many_flushes \
  flush_credit_held_idle:lrc_flush.v:test=p1_many_flushes+test=p1_many_backpressure \
  cleared_not_reset:lrc_flush.v:test=p2_reset_idle_flush \
  beat_credit_not_reset:lrc_hazard.v:test=p2_reset_credit \
  egress_occupied_not_reset:lrc_egress_fifo.v:test=p2_reset_egress_held \
  counter_clear_sets_full:lrc_cfg_regs.v:test=counter_carry

# $(1) the cases to plant
define power_cases
@mkdir -p $(POWER_DIR)/cases
@missed=0; \
for entry in $(1); do \
  name=$${entry%%:*}; rest=$${entry#*:}; file=$${rest%%:*}; runs=$$(echo $${rest#*:} | tr '+' ' '); \
  dir=$(POWER_DIR)/cases/$$name; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
  if [ -f tests/cases/power_$$name.patch ]; then \
    patch -s -d $$dir -p1 < tests/cases/power_$$name.patch || { echo "$$name: patch does not apply"; missed=$$((missed + 1)); continue; }; \
  else \
    sed -i -f tests/cases/power_$$name.sed $$dir/rtl/$$file; \
  fi; \
  if diff -rq rtl $$dir/rtl > /dev/null; then echo "$$name: the fault changed nothing"; missed=$$((missed + 1)); continue; fi; \
  if ! $(call power_build,$$dir/verilator,$(POWER_TOP),$(POWER_FILES),$$dir/rtl); then \
    tail -n 20 $$dir/verilator/verilator.log; echo "$$name: does not build"; missed=$$((missed + 1)); continue; \
  fi; \
  $(call power_runs,$$dir/verilator/V$(POWER_TOP),$$dir,$$runs); \
  passed=$$(( $$(echo $$runs | wc -w) - failed )); \
  started=$$(cat $$(for run in $$runs; do echo $$dir/$$(echo $$run | tr '=,' '_-').log; done) | grep -c '^test '); \
  if [ $$started -ne $$(echo $$runs | wc -w) ]; then echo "missed: $$name (a run did not start)"; missed=$$((missed + 1)); \
  elif [ $$passed -eq 0 ]; then echo "caught: $$name"; else echo "missed: $$name ($$passed runs passed)"; missed=$$((missed + 1)); fi; \
done; \
echo "$$missed of $(words $(1)) planted faults missed ($(GRADE))"; \
test $$missed -eq 0
endef

bench-power-cases:
	$(call power_cases,$(POWER_CASES))

# faults planted in release 1.4's gated and read-skipping RTL, which today's RTL does not have
POWER_NEW_CASES ?= \
  skip_base_takes_read:lrc_accumulator.sv:test=p4_after_flush+test=p4_random \
  clean_without_summary:lrc_hazard.v:test=p4_clean_rows+test=p4_forwarding \
  port_gate_without_refill:lrc_egress_fifo.v:test=p1_idle_flush+test=p1_one_row

bench-power-cases-new:
	$(call power_cases,$(POWER_NEW_CASES))

# share of stage 2 beats that skip their accumulator read, in the locked bench's workload runs;
# needs the read-skip RTL, whose stage2_skip the counter names
SKIP_DIR := $(BUILD)/skip_count
SKIP_RUNS ?= test=workload test=sparse

skip-count:
	@mkdir -p $(SKIP_DIR)
	@if ! $(call power_build,$(SKIP_DIR)/verilator,skip_count,tb/lrc_updater_tb.sv tests/skip_count.sv,rtl); then \
	  if grep -q 'stage2_skip' $(SKIP_DIR)/verilator/verilator.log; then \
	    grep -m 1 'stage2_skip' $(SKIP_DIR)/verilator/verilator.log; \
	    echo "skip-count: the accumulator has no stage2_skip register, so no share can be counted on this RTL"; \
	  else \
	    tail -n 20 $(SKIP_DIR)/verilator/verilator.log; echo "skip-count: the counter does not build"; \
	  fi; \
	  exit 1; \
	fi
	@failed=0; \
	for run in $(SKIP_RUNS); do \
	  log=$(SKIP_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	  timeout $(POWER_TIMEOUT) $(SKIP_DIR)/verilator/Vskip_count +$$run +period_ns=$(GRADE_PERIOD) > $$log 2>&1; \
	  share=$$(grep '^skipped reads ' $$log); \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && [ -n "$$share" ]; then \
	    echo "$$run ($(GRADE)): $$share"; \
	  else \
	    grep -e '^ERROR' -e '^SKIP COUNT' -e 'BENCH FAIL' $$log | head -5; \
	    echo "$$run ($(GRADE)): no share, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
