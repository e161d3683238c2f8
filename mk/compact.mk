# The compact derivative of g1125: revision 2's function laid out anew from the twice-patched RTL
# in an outline of its own, in build/g1125-compact. Its stages are the project's, with the
# settings of flow/settings_compact.tcl, and a spare stage between placement and the clock tree.
COMPACT_MAKE := $(MAKE) --no-print-directory VARIANT=compact GRADE=g1125

ifeq ($(VARIANT),compact)
LAYOUT_SCRIPTS += flow/settings_compact.tcl
BACKEND_SCRIPTS += flow/settings_compact.tcl
SPARE_REPORT := $(LAYOUT_OUT)/spares.rpt
SPARE_PREFIX := spare_
COMPACT_SCAN_DIR := $(BUILD)/verify/scan_shift_spares
# the deck check's windows over the recording run and the seeds, and the committed map of them
DRC_RUNS = $(BUILD)/signoff/record $(shell ls -d $(BUILD)/signoff/drc_seed* 2>/dev/null | sort -V)
DRC_MAP = runs/figures/compact/drc_windows.txt

.PHONY: spares compact-signoff-run compact-own-checks compact-own-cases compact-scan-shift \
  compact-scan-shift-unfiltered compact-lef-compare compact-ci-run

spares: $(LAYOUT_OUT)/4_3_spares.odb

$(LAYOUT_OUT)/4_3_spares.odb: $(LAYOUT_OUT)/4_placed.odb flow/spares.tcl flow/spare_rule.tcl $(LAYOUT_SCRIPTS)
	$(call layout_stage,spares)
	grep -h '^spares:' $(LAYOUT_OUT)/spares.log

# every chain shifts; the spare flip-flops are left out by their prefix, as many as the spare
# stage placed
compact-scan-shift:
	@mkdir -p $(COMPACT_SCAN_DIR)
	@flops=$$(awk '$$1 == "spare_flops" { print $$2 }' $(SPARE_REPORT)); test -n "$$flops" || exit 1; \
	SIM="$(SIM4)" python3 scripts/scan_shift.py --netlist $(BACKEND)/final.v --chains $(LAYOUT_OUT)/scan_chains.txt \
	  --exclude-prefix $(SPARE_PREFIX) --out $(COMPACT_SCAN_DIR)/with_prefix > $(COMPACT_SCAN_DIR)/with_prefix.log 2>&1; \
	status=$$?; cat $(COMPACT_SCAN_DIR)/with_prefix.log; \
	echo "spare stage report: $$flops spare flip-flops"; \
	test $$status -eq 0 && grep -qx "$$flops scan flops on no chain left out by prefix $(SPARE_PREFIX)" $(COMPACT_SCAN_DIR)/with_prefix.log

# without the prefix the check must fail, on the spare flip-flops alone
compact-scan-shift-unfiltered:
	@mkdir -p $(COMPACT_SCAN_DIR)
	@SIM="$(SIM4)" python3 scripts/scan_shift.py --netlist $(BACKEND)/final.v --chains $(LAYOUT_OUT)/scan_chains.txt \
	  --out $(COMPACT_SCAN_DIR)/unfiltered > $(COMPACT_SCAN_DIR)/unfiltered.log 2>&1; \
	status=$$?; echo "scan shift of the derivative without the spare prefix: exit $$status"; \
	grep '^error' $(COMPACT_SCAN_DIR)/unfiltered.log | head -3; \
	[ $$status -eq 1 ] && ! grep '^error' $(COMPACT_SCAN_DIR)/unfiltered.log | grep -v -q -e 'spare_c[0-9]*_flop' -e 'more scan flops'

# pins by name, direction, layer, edge and rank against release 1.4's abstract
compact-lef-compare:
	$(MAKE) --no-print-directory lef-compare-rank LEF_RANK_CANDIDATE=$(VIEWS)/$(TOP).lef
	$(MAKE) --no-print-directory lef-compare-rank LEF_RANK_CANDIDATE=$(BACKEND)/views/$(TOP).lef

compact-own-checks: check-floorplan compact-scan-shift compact-scan-shift-unfiltered reset-x vt-mix compact-lef-compare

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
# check, the placed netlist against the twice-patched RTL, and the early sign-off
compact-ci-run: $(LAYOUT_OUT)/4_3_spares.odb
	$(MAKE) check-floorplan
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_OUT)/$(TOP)_placed.v
	$(MAKE) early EARLY_INPUT=$(LAYOUT_OUT)/4_3_spares.def
endif

.PHONY: compact-synth compact-place compact-layout compact-signoff compact-ci compact-picture

compact-synth:
	$(COMPACT_MAKE) r2-synth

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
