# revision 1's register features on rtl/ or on a netlist: the stall counter's saturation, the
# clear and resets at saturation and the wrapping counters. REVISION is left to the r2 tests,
# whose revision test makes every check that the r1 one made, and more.
R1_TESTS_DIR := $(BUILD)/r1_tests
R1_TESTS ?= stalls_saturate stalls_byte_terms clear_saturated clear_with_stall reset_core reset_cfg \
  beats_rows_wrap
R1_TESTS_FILES ?= rtl/files.f
R1_NETLIST ?= $(BACKEND)/final.v
R1_SYNTH_NETLIST ?= $(SYNTH_OUT)/$(TOP).v
R1_TESTS_ENV = GRADE_DEFINE=$(GRADE_DEFINE) GRADE_PERIOD=$(GRADE_PERIOD) SIM="$(SIM4)"

# the REVISION and ID mutants run on the r2 tests, which hold the revision test
R1_MUTANTS ?= $(filter-out tests/mutants/r1_revision_% tests/mutants/r1_id_holds_revision.sed, \
  $(sort $(wildcard tests/mutants/r1_*.sed)))
R1_MUTANTS_BENCH ?= survivors

.PHONY: r1-tests r1-tests-netlist r1-tests-synth r1-mutants

r1-tests:
	@$(R1_TESTS_ENV) tests/r1/run_tests.sh rtl $(R1_TESTS_DIR)/rtl $(R1_TESTS_FILES) $(R1_TESTS)

# the netlists are taken as they stand; make does not rebuild them here
r1-tests-netlist:
	@$(R1_TESTS_ENV) tests/r1/run_tests.sh netlist $(R1_TESTS_DIR)/netlist $(R1_NETLIST) $(R1_TESTS)

r1-tests-synth:
	@$(R1_TESTS_ENV) tests/r1/run_tests.sh netlist $(R1_TESTS_DIR)/synth $(R1_SYNTH_NETLIST) $(R1_TESTS)

r1-mutants:
	@GRADE=$(GRADE) $(R1_TESTS_ENV) BENCH_RUNS="$(BENCH_RUNS)" R1_TESTS="$(R1_TESTS)" R1_MUTANTS_BENCH=$(R1_MUTANTS_BENCH) \
	  scripts/r1_mutants.sh rtl $(R1_TESTS_DIR)/mutants $(R1_MUTANTS)
