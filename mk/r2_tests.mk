# revision 2's register features on rtl/ or on a netlist: ERROR bit 6 (a stall lost at
# saturation), its set, clears, priority and resets, the read data on writes and across a core
# reset, bits 5 to 0, and REVISION
R2_TESTS_DIR := $(BUILD)/r2_tests
R2_TESTS ?= stall_lost_set stall_lost_control stall_lost_clear stall_lost_priority stall_lost_resets \
  write_read_data read_meets_reset error_bits revision
R2_TESTS_FILES ?= rtl/files.f
R2_NETLIST ?= $(BACKEND)/final.v
R2_SYNTH_NETLIST ?= $(SYNTH_OUT)/$(TOP).v
R2_TESTS_ENV = GRADE_DEFINE=$(GRADE_DEFINE) GRADE_PERIOD=$(GRADE_PERIOD) SIM="$(SIM4)"

# with revision 1's REVISION and ID mutants, for the revision test here
R2_MUTANTS ?= $(sort $(wildcard tests/mutants/r2_*.sed tests/mutants/r1_revision_*.sed \
  tests/mutants/r1_id_holds_revision.sed))

.PHONY: r2-tests r2-tests-netlist r2-tests-synth r2-mutants

r2-tests:
	@$(R2_TESTS_ENV) tests/r2/run_tests.sh rtl $(R2_TESTS_DIR)/rtl $(R2_TESTS_FILES) $(R2_TESTS)

# the netlists are taken as they stand; make does not rebuild them here
r2-tests-netlist:
	@$(R2_TESTS_ENV) tests/r2/run_tests.sh netlist $(R2_TESTS_DIR)/netlist $(R2_NETLIST) $(R2_TESTS)

r2-tests-synth:
	@$(R2_TESTS_ENV) tests/r2/run_tests.sh netlist $(R2_TESTS_DIR)/synth $(R2_SYNTH_NETLIST) $(R2_TESTS)

r2-mutants:
	@GRADE=$(GRADE) $(R2_TESTS_ENV) R2_TESTS="$(R2_TESTS)" \
	  scripts/r2_mutants.sh rtl $(R2_TESTS_DIR)/mutants $(R2_MUTANTS)

# both sets, each run whatever the other gave
.PHONY: revision-tests revision-tests-netlist revision-tests-synth revision-mutants revision-ci

revision-tests revision-tests-netlist revision-tests-synth revision-mutants: revision-%:
	@status=0; \
	$(MAKE) --no-print-directory r1-$* || status=1; \
	$(MAKE) --no-print-directory r2-$* || status=1; \
	exit $$status

revision-ci:
	@status=0; \
	$(MAKE) --no-print-directory revision-tests || status=1; \
	$(MAKE) --no-print-directory revision-mutants || status=1; \
	exit $$status
