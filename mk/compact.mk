# The compact derivative of g1125, laid out in an outline of its own in build/g1125-compact.
# Its stages are the project's, with the settings of flow/settings_compact.tcl.
COMPACT_MAKE := $(MAKE) --no-print-directory VARIANT=compact GRADE=g1125

ifeq ($(VARIANT),compact)
LAYOUT_SCRIPTS += flow/settings_compact.tcl
BACKEND_SCRIPTS += flow/settings_compact.tcl
# the deck check's windows over the recording run and the seeds, and the committed map of them
DRC_RUNS = $(BUILD)/signoff/record $(shell ls -d $(BUILD)/signoff/drc_seed* 2>/dev/null | sort -V)
DRC_MAP = runs/figures/compact/drc_windows.txt

.PHONY: compact-signoff-run compact-own-checks compact-own-cases compact-lef-compare compact-ci-run

# pins by name, direction, layer, edge and rank against release 1.4's abstract
compact-lef-compare:
	$(MAKE) --no-print-directory lef-compare-rank LEF_RANK_CANDIDATE=$(VIEWS)/$(TOP).lef
	$(MAKE) --no-print-directory lef-compare-rank LEF_RANK_CANDIDATE=$(BACKEND)/views/$(TOP).lef

compact-own-checks: check-floorplan scan-shift scan-shift-unfiltered reset-x vt-mix compact-lef-compare

compact-own-cases: check-floorplan-cases lef-compare-rank-case undrawn-windows-case

compact-signoff-run: layout
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --release --out $(BUILD)/signoff/release || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) -D workload=test=sparse -D load=sparse \
	  --only design,bench,placement,power,ir,slack,goals --out $(BUILD)/signoff/ir_sparse || status=1; \
	$(MAKE) compact-own-checks || status=1; \
	$(MAKE) -k compact-own-cases || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) views-check-cases || status=1; \
	exit $$status

# the landing checks of the derivative: synthesis, the flow to the spare stage, the floorplan
# check, the placed netlist against the RTL, and the early sign-off
compact-ci-run: $(LAYOUT_OUT)/4_3_spares.odb
	$(MAKE) check-floorplan
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_OUT)/$(TOP)_placed.v
	$(MAKE) early EARLY_INPUT=$(LAYOUT_OUT)/4_3_spares.def
endif

.PHONY: compact-synth compact-place compact-layout compact-signoff compact-ci compact-picture

compact-synth:
	$(COMPACT_MAKE) synth

compact-place:
	$(COMPACT_MAKE) spares

compact-layout:
	$(COMPACT_MAKE) layout

compact-picture:
	$(COMPACT_MAKE) picture

# the derivative's sign-off at the release bars, its sparse workload and the project's own checks
compact-signoff:
	$(COMPACT_MAKE) compact-signoff-run

compact-ci:
	$(COMPACT_MAKE) compact-ci-run

# egress outputs under the profile store in the routed layout, with a picture of the corner
COMPACT_EGRESS_PICTURE := runs/layout_compact_egress.png

.PHONY: compact-egress compact-egress-case

compact-egress:
	mkdir -p build/g1125-compact/egress
	EGRESS_DEF=build/g1125-compact/backend/final.def EGRESS_OUT=build/g1125-compact/egress/egress_paths.txt \
	  EGRESS_PICTURE=build/g1125-compact/egress/corner.png QT_QPA_PLATFORM=offscreen LAYOUT_VARIANT=compact \
	  openroad -exit scripts/egress_paths.tcl > build/g1125-compact/egress/egress_paths.log 2>&1; \
	  status=$$?; grep -E '^(egress|error|Error)' build/g1125-compact/egress/egress_paths.log; exit $$status
	magick build/g1125-compact/egress/corner.png -colors 32 $(COMPACT_EGRESS_PICTURE)

# a port whose buffer lost its input must fail the script
compact-egress-case:
	@mkdir -p build/g1125-compact/egress
	@EGRESS_DEF=build/g1125-compact/backend/final.def EGRESS_OUT=build/g1125-compact/egress/case.txt \
	  EGRESS_CASE=tests/cases/egress/port_driver_cut.tcl LAYOUT_VARIANT=compact \
	  openroad -exit scripts/egress_paths.tcl > build/g1125-compact/egress/case.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL egr_tdata\[100\]: no register behind the port' build/g1125-compact/egress/case.txt; then \
	  echo "caught: egress port_driver_cut"; else echo "missed: egress port_driver_cut (exit $$status)"; exit 1; fi
