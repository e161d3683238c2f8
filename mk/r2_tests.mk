# Revision 2 tests: ERROR bit 6 (a stall lost at saturation), its set, clears, priority and resets,
# the read data on writes and across a core reset, bits 5 to 0, and REVISION, on the
# twice-patched RTL copy or on a netlist
R2_TESTS_DIR := $(BUILD)/r2_tests
R2_TESTS ?= stall_lost_set stall_lost_control stall_lost_clear stall_lost_priority stall_lost_resets \
  write_read_data read_meets_reset error_bits revision
R2_TESTS_FILES ?= $(R2_RTL)/files.f
R2_TESTS_OUT ?= $(R2_TESTS_DIR)/rtl
R2_NETLIST ?= $(BUILD)/eco_r2/final.v
R2_NETLIST_OUT ?= $(R2_TESTS_DIR)/netlist
R2_SYNTH_NETLIST ?= $(BUILD)/r2/synth/$(TOP).v
R2_TESTS_ENV = GRADE_DEFINE=$(GRADE_DEFINE) GRADE_PERIOD=$(GRADE_PERIOD) SIM="$(SIM4)"

# revision 1 has no ERROR bit 6 and reads REVISION 1, so every test must fail on its RTL and on
# its final netlist
R2_CASE_NETLIST ?= $(BUILD)/eco_r1/final.v

R2_MUTANTS ?= $(sort $(wildcard tests/mutants/r2_*.sed))

.PHONY: r2-tests r2-tests-netlist r2-tests-synth r2-tests-cases r2-mutants

r2-tests: $(R2_RTL)/files.f
	@$(R2_TESTS_ENV) tests/r2/run_tests.sh rtl $(R2_TESTS_OUT) $(R2_TESTS_FILES) $(R2_TESTS)

r2-tests-netlist:
	@$(R2_TESTS_ENV) tests/r2/run_tests.sh netlist $(R2_NETLIST_OUT) $(R2_NETLIST) $(R2_TESTS)

# the synthesized twice-patched RTL, which make does not rebuild here
r2-tests-synth:
	@$(R2_TESTS_ENV) tests/r2/run_tests.sh netlist $(R2_TESTS_DIR)/synth $(R2_SYNTH_NETLIST) $(R2_TESTS)

r2-tests-cases: $(R1_RTL)/files.f
	@$(R2_TESTS_ENV) tests/r2/run_cases.sh $(R2_TESTS_DIR)/cases \
	  rtl:$(R1_RTL)/files.f netlist:$(R2_CASE_NETLIST) -- $(R2_TESTS)

r2-mutants: $(R2_RTL)/files.f
	@GRADE=$(GRADE) $(R2_TESTS_ENV) R2_TESTS="$(R2_TESTS)" \
	  scripts/r2_mutants.sh $(R2_RTL) $(R2_TESTS_DIR)/mutants $(R2_MUTANTS)
