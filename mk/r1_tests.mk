# Revision 1 tests: the stall counter's saturation, the clear and resets at saturation, the
# wrapping counters and REVISION, on the patched RTL copy or on a netlist
R1_TESTS_DIR := $(BUILD)/r1_tests
R1_TESTS ?= stalls_saturate stalls_byte_terms clear_saturated clear_with_stall reset_core reset_cfg \
  beats_rows_wrap revision
R1_TESTS_FILES ?= $(R1_RTL)/files.f
R1_TESTS_OUT ?= $(R1_TESTS_DIR)/rtl
R1_NETLIST ?= $(BUILD)/eco_r1/final.v
R1_NETLIST_OUT ?= $(R1_TESTS_DIR)/netlist
R1_TESTS_ENV = GRADE_DEFINE=$(GRADE_DEFINE) GRADE_PERIOD=$(GRADE_PERIOD) SIM="$(SIM4)"

# release 1.4 wraps STALLS and has no REVISION, so every test must fail on its RTL and on its
# final netlist
R1_CASE_NETLIST ?= $(BUILD)/backend/final.v

R1_MUTANTS ?= $(sort $(wildcard tests/mutants/r1_*.sed))
R1_MUTANTS_BENCH ?= survivors

.PHONY: r1-tests r1-tests-netlist r1-tests-cases r1-mutants

r1-tests: $(R1_RTL)/files.f
	@$(R1_TESTS_ENV) tests/r1/run_tests.sh rtl $(R1_TESTS_OUT) $(R1_TESTS_FILES) $(R1_TESTS)

r1-tests-netlist:
	@$(R1_TESTS_ENV) tests/r1/run_tests.sh netlist $(R1_NETLIST_OUT) $(R1_NETLIST) $(R1_TESTS)

r1-tests-cases:
	@$(R1_TESTS_ENV) tests/r1/run_cases.sh $(R1_TESTS_DIR)/cases \
	  rtl:rtl/files.f netlist:$(R1_CASE_NETLIST) -- $(R1_TESTS)

r1-mutants: $(R1_RTL)/files.f
	@GRADE=$(GRADE) $(R1_TESTS_ENV) BENCH_RUNS="$(BENCH_RUNS)" R1_TESTS="$(R1_TESTS)" R1_MUTANTS_BENCH=$(R1_MUTANTS_BENCH) \
	  scripts/r1_mutants.sh $(R1_RTL) $(R1_TESTS_DIR)/mutants $(R1_MUTANTS)
