# Mbandaka-LRC block build
TOP      := lrc_updater
ENGINES  ?= 4
THREADS  ?= 8
SIGNOFF  ?= signoff
# the drawing scripts read layouts with the klayout module
PYTHON_EXE ?= python3

# speed grade: g1125 (core clock 888.8 ps, release 1.2's block) or g1250 (800 ps), each
# with a build folder of its own; the constraints, synthesis and the layout read GRADE
# from the environment, and sign-off gets it as the configuration's variable
GRADES   := g1125 g1250
GRADE    ?= g1125
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
export GRADE
BUILD    := build/$(GRADE)
CONFIG   := signoff/$(TOP).toml -D grade=$(GRADE)

# VARIANT=compact selects the compact derivative of g1125, laid out in an outline of its own,
# in a build folder of its own
VARIANT  ?=
ifeq ($(VARIANT),compact)
ifneq ($(GRADE),g1125)
$(error the compact derivative is one of g1125, not of $(GRADE))
endif
BUILD    := build/$(GRADE)-compact
CONFIG   := signoff/compact.toml
export LAYOUT_VARIANT := compact
else ifneq ($(VARIANT),)
$(error VARIANT is $(VARIANT), not compact)
endif

# the clock tree starts from the spare stage's database
PLACED_DB := 4_3_spares

.PHONY: all help lint ci ci-grade ci-signoff own-checks own-cases signoff clean

all: place

help:
	@echo "targets: lint bench bench4 bench-power bench-power-cases bench-power-cases-new skip-count"
	@echo "         power-check power-check-case power-mutants"
	@echo "         model model-test synth floorplan place picture"
	@echo "         check-floorplan equiv early cts route eco gds views layout"
	@echo "         own-checks views-check ci signoff clean"
	@echo "         revision-tests revision-tests-netlist revision-tests-synth revision-mutants revision-ci"
	@echo "         compact-layout compact-signoff (the compact derivative of g1125)"

-include mk/grade.mk
-include tools/tools.mk
-include tools/sim.mk
-include tools/pnr.mk
-include mk/model.mk
-include mk/bench.mk
-include mk/power_tests.mk
-include mk/power_check.mk
-include mk/synth.mk
-include mk/layout.mk
-include mk/backend.mk
-include mk/verify.mk
-include mk/figures.mk
-include mk/views_check.mk
-include mk/power.mk
-include mk/r1_tests.mk
-include mk/r2_tests.mk
-include mk/compact.mk
-include tools/backend.mk

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL +define+$(GRADE_DEFINE) -f rtl/files.f tb/models/*.v --top-module $(TOP)

# checks that CI runs on every landing
ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function

ci:
	$(foreach grade,$(GRADES),$(MAKE) ci-grade GRADE=$(grade) &&) true
	$(MAKE) compact-ci

ci-grade: ci-signoff bench-power power-check model-test spares check-floorplan equiv early revision-ci

# the whole sign-off at the release bars from a clean checkout, then the project's own checks,
# and for g1125 the compact derivative, each whatever the one before gave, with every exit
# status gathered
own-checks: check-floorplan scan-shift scan-shift-unfiltered reset-x vt-mix lef-compare lef-compare-case \
  readme-tables revision-tests revision-tests-netlist revision-tests-synth revision-mutants

# each own check's bad inputs; the figure and power cases read the release run, so they follow it
own-cases: verify-cases check-floorplan-cases drc-windows-case undrawn-windows-case readme-tables-case liberty-ports-case \
  views-compare-case lef-compare-rank-case \
  clock-figures-cases worst-paths-cases power-breakdown-case model-cases bench-cases \
  bench-power-cases bench-power-cases-new power-check-case

signoff: layout
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --release --out $(BUILD)/signoff/release || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) -D workload=test=sparse -D load=sparse \
	  --only design,bench,placement,power,ir,slack,goals --out $(BUILD)/signoff/ir_sparse || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) -k own-cases || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) views-check-cases || status=1; \
	$(if $(filter g1125,$(GRADE)),$(MAKE) compact-signoff GRADE=g1125 || status=1;) \
	exit $$status

clean:
	rm -rf $(BUILD)/*
