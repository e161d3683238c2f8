# Revision 1: a functional change made by an ECO on release 1.4's final layout of the grade.
# rtl/ stays release 1.4's; the change is the patch eco/r1/revision1.patch, applied to a copy
# of rtl/ in the build folder, whose file list names the copy.
R1_DIR := $(BUILD)/r1
R1_RTL := $(R1_DIR)/rtl
R1_PATCH := eco/r1/revision1.patch
R1_MODELS := $(wildcard eco/r1/models/*.v)
R1_SYNTH_OUT := $(R1_DIR)/synth
R1_SOURCES = +define+$(GRADE_DEFINE) -f $(R1_RTL)/files.f $(wildcard tb/models/*.v) $(R1_MODELS)

.PHONY: r1-rtl r1-synth r1-lint

r1-rtl: $(R1_RTL)/files.f

$(R1_RTL)/files.f: rtl/files.f $(RTL_FILES) $(R1_PATCH)
	rm -rf $(R1_RTL) && mkdir -p $(R1_DIR)
	cp -r rtl $(R1_RTL)
	patch -d $(R1_DIR) -p1 --no-backup-if-mismatch --quiet < $(R1_PATCH)
	sed -i 's#^rtl/#$(R1_RTL)/#' $@
	@echo "r1-rtl: $(R1_PATCH) applied to $(R1_RTL)"

r1-lint: $(R1_RTL)/files.f
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL $(R1_SOURCES) --top-module $(TOP)

# the patched RTL synthesized by release 1.4's synthesis script
r1-synth: $(R1_SYNTH_OUT)/$(TOP).v

$(R1_SYNTH_OUT)/$(TOP).v: $(R1_RTL)/files.f $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(R1_SYNTH_OUT)
	$(call synth_run,$(R1_SYNTH_OUT),$(ENGINES),$(R1_RTL)/files.f) > $(R1_SYNTH_OUT)/synth.log 2>&1 \
	  || { tail -40 $(R1_SYNTH_OUT)/synth.log; exit 1; }
	cat $(R1_SYNTH_OUT)/reports/summary.txt

# the ECO on release 1.4's final database of the grade, then the GDS, the hand-off extraction
# and the views of the changed layout, in a folder of their own
R1_ECO := $(BUILD)/eco_r1
r1_stage = /usr/bin/time -f "$(1)$(2) %e s %M KB" -o $(R1_ECO)/$(1)$(2).time \
  env ECO_DIR=$(R1_ECO) BACKEND_DIR=$(3) LAYOUT_DIR=$(BUILD)/layout $(PNR) -exit flow/$(1).tcl \
  > $(R1_ECO)/$(1)$(2).log 2>&1 || { grep -i -e error -e '^$(1):' $(R1_ECO)/$(1)$(2).log | tail -20; exit 1; }

.PHONY: r1-eco r1-gds r1-extract r1-views r1-layout r1-picture

r1-eco: $(R1_ECO)/final.def
r1-gds: $(R1_ECO)/final.gds
r1-extract: $(R1_ECO)/handoff.spef
r1-views: $(R1_ECO)/views/$(TOP).lef
r1-layout: r1-synth r1-gds r1-views

$(R1_ECO)/final.def: $(BACKEND)/final.def flow/eco_r1.tcl flow/spare_rule.tcl $(BACKEND_SCRIPTS)
	mkdir -p $(R1_ECO)
	$(call r1_stage,eco_r1,,$(BACKEND))
	grep -h '^eco_r1:' $(R1_ECO)/eco_r1.log

$(R1_ECO)/final.gds: $(R1_ECO)/final.def flow/gds.py
	/usr/bin/time -f "gds %e s %M KB" -o $(R1_ECO)/gds.time \
	  klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ \
	  -rd technology=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd gds="$(GDS_CELLS)" -rd allow_empty='$(GDS_EMPTY)' > $(R1_ECO)/gds.log 2>&1 \
	  || { tail -20 $(R1_ECO)/gds.log; exit 1; }
	tail -1 $(R1_ECO)/gds.log

$(R1_ECO)/handoff.spef: $(R1_ECO)/final.def flow/extract.tcl flow/settings.tcl
	/usr/bin/time -f "extract %e s %M KB" -o $(R1_ECO)/extract.time \
	  env BACKEND_DIR=$(R1_ECO) openroad -no_splash -exit flow/extract.tcl > $(R1_ECO)/extract.log 2>&1 \
	  || { tail -20 $(R1_ECO)/extract.log; exit 1; }
	grep '^extract:' $(R1_ECO)/extract.log

# the views stage of release 1.4 on the changed layout, with the view writer's shared settings
R1_VIEW_TIMER_SETTINGS ?= $(VIEW_TIMER_SETTINGS)
$(R1_ECO)/views/$(TOP).lef: $(R1_ECO)/final.def $(R1_ECO)/handoff.spef flow/views.tcl $(VIEW_STAGE_SCRIPTS) $(R1_VIEW_TIMER_SETTINGS) $(BACKEND_SCRIPTS)
	VIEW_CORNER=slow VIEW_MODE=func VIEW_TIMER_SETTINGS=$(R1_VIEW_TIMER_SETTINGS) $(call r1_stage,views,_slow_func,$(R1_ECO))
	VIEW_CORNER=fast VIEW_MODE=func VIEW_TIMER_SETTINGS=$(R1_VIEW_TIMER_SETTINGS) $(call r1_stage,views,_fast_func,$(R1_ECO))
	VIEW_CORNER=slow VIEW_MODE=shift VIEW_TIMER_SETTINGS=$(R1_VIEW_TIMER_SETTINGS) $(call r1_stage,views,_slow_shift,$(R1_ECO))

# static drop of the changed layout at a uniform activity, on the placement's feed points
r1-ir-estimate: $(R1_ECO)/final.def
	cp $(LAYOUT_OUT)/power_sources.txt $(R1_ECO)/power_sources.txt
	LAYOUT_DIR=$(R1_ECO) IR_STAGE=final $(PNR) -exit flow/ir_estimate.tcl > $(R1_ECO)/ir_estimate.log 2>&1 \
	  || { tail -20 $(R1_ECO)/ir_estimate.log; exit 1; }
	grep -h -E 'Net  |Total power|Percentage drop|^ir_estimate' $(R1_ECO)/ir_estimate.log

# sign-off of revision 1 at the release bars, its sparse workload, and the project's own checks
R1_CONFIG := signoff/eco_r1.toml -D grade=$(GRADE)

.PHONY: r1-signoff r1-own-checks r1-vt-mix r1-lef-compare r1-ir-estimate r1-scan-shift-unfiltered r1-base-equiv r1-ci

r1-signoff: r1-layout
	status=0; \
	$(SIGNOFF) run $(R1_CONFIG) -j $(THREADS) --release --out $(BUILD)/signoff/r1_release || status=1; \
	$(SIGNOFF) run $(R1_CONFIG) -j $(THREADS) -D workload=test=sparse -D load=sparse \
	  --only design,bench,placement,power,ir,slack,goals --out $(BUILD)/signoff/r1_ir_sparse || status=1; \
	$(MAKE) r1-own-checks || status=1; \
	$(MAKE) r1-views-check || status=1; \
	$(MAKE) r1-views-check-cases || status=1; \
	exit $$status

r1-own-checks: r1-scan-shift r1-scan-shift-unfiltered r1-scan-shift-cases r1-tests r1-tests-netlist \
  r1-tests-cases r1-mutants r1-vt-mix r1-lef-compare r1-drc-windows-case

# without the spare prefix the scan-shift check must fail on revision 1's netlist, on the spare
# flip-flops alone
r1-scan-shift-unfiltered:
	@SIM="$(SIM4)" python3 scripts/scan_shift.py --netlist $(R1_SCAN_NETLIST) --chains $(R1_SCAN_CHAINS) \
	  --out $(R1_SCAN_DIR)/unfiltered > $(R1_SCAN_DIR)/unfiltered.log 2>&1; \
	status=$$?; echo "scan shift of revision 1 without the spare prefix: exit $$status"; \
	grep '^error' $(R1_SCAN_DIR)/unfiltered.log | head -3; \
	[ $$status -eq 1 ] && ! grep '^error' $(R1_SCAN_DIR)/unfiltered.log | grep -v -q -e 'spare_c[0-9]*_flop' -e 'more scan flops'

# release 1.4's final layout against the patched RTL: equivalence must fail, on the stall
# counter and the REVISION read path alone (points.txt in the run folder)
r1-base-equiv:
	$(SIGNOFF) run $(R1_CONFIG) -j $(THREADS) -D layout=backend --only equiv --out $(BUILD)/signoff/r1_base_equiv; \
	status=$$?; echo "equivalence of release 1.4's layout with the patched RTL: exit $$status (1 expected)"; \
	cat $(BUILD)/signoff/r1_base_equiv/equiv/points.txt

# checks of every landing on the patched RTL
r1-ci: $(R1_RTL)/files.f
	$(SIGNOFF) run $(R1_CONFIG) --only design,bench,coverage --out $(BUILD)/signoff/r1_ci_function
	$(MAKE) r1-tests
	$(MAKE) r1-mutants

r1-vt-mix:
	@mkdir -p $(R1_ECO)/verify
	python3 scripts/vt_mix.py $(R1_ECO)/final.def --limit $(VT_LIMIT_PCT) --report $(R1_ECO)/verify/vt_mix.rpt

# the abstract of revision 1 equals release 1.4's committed abstract of the grade, byte for byte
r1-lef-compare:
	cmp $(VIEWS)/$(TOP).lef $(R1_ECO)/views/$(TOP).lef
	python3 scripts/lef_compare.py $(LEF_REFERENCE) $(R1_ECO)/views/$(TOP).lef

# picture of the changed layout, memories outlined in white and spare clusters ringed in yellow
R1_PICTURE_g1125 := runs/layout_r1.png
R1_PICTURE_g1250 := runs/layout_g1250_r1.png
R1_PICTURE := $(R1_PICTURE_$(GRADE))

r1-picture: $(R1_PICTURE)

$(R1_PICTURE): $(R1_ECO)/final.def flow/picture.tcl flow/settings.tcl scripts/spare_marks.py
	env BACKEND_DIR=$(R1_ECO) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(R1_ECO)/picture.log 2>&1 \
	  || { tail -20 $(R1_ECO)/picture.log; exit 1; }
	grep '^picture:' $(R1_ECO)/picture.log
	python3 scripts/spare_marks.py --def $(R1_ECO)/final.def --report $(R1_ECO)/eco_r1.rpt > $(R1_ECO)/layout_spares.mvg
	magick $(R1_ECO)/layout.png -fill none -stroke white -strokewidth 2 -draw "$$(cat $(R1_ECO)/layout_macros.mvg)" \
	  -stroke yellow -strokewidth 2 -draw "$$(cat $(R1_ECO)/layout_spares.mvg)" -colors 32 $@

# deck check windows that hold the ECO's cells and changed wires, over revision 1's runs
R1_DRC_RUNS ?= $(BUILD)/signoff/r1_release $(shell ls -d $(BUILD)/signoff/r1_drc_seed* 2>/dev/null | sort -V)

.PHONY: r1-drc-windows r1-drc-windows-case

r1-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --die 157.626 100.44 --targets $(R1_ECO)/eco_r1_shapes.txt $(R1_DRC_RUNS)

# a target box outside the die must stop the script
r1-drc-windows-case:
	@$(PYTHON_EXE) scripts/drc_windows.py --die 157.626 100.44 --targets tests/cases/drc_targets_outside_die.txt \
	  $(BUILD)/signoff/r1_release > $(BUILD)/r1_drc_windows_case.log 2>&1; status=$$?; cat $(BUILD)/r1_drc_windows_case.log; \
	if [ $$status -eq 1 ] && grep -q '^error: .*box outside the die' $(BUILD)/r1_drc_windows_case.log; then \
	  echo "caught: drc_targets_outside_die"; else echo "missed: drc_targets_outside_die (exit $$status)"; exit 1; fi

# the views check and its bad inputs on revision 1's views, layout and sign-off run
r1_views_args = VIEWS=views/$(GRADE)-r1 VIEWS_CHECK_DIR=$(BUILD)/r1_views_check \
  VIEWS_CHECK_RUN=$(BUILD)/signoff/r1_release VIEWS_CHECK_NETLIST=$(R1_ECO)/final.v \
  VIEWS_CHECK_DEF=$(R1_ECO)/final.def VIEWS_CHECK_WRITER_SPEF=$(R1_ECO)/handoff.spef \
  VIEW_TIMER_SETTINGS=$(R1_VIEW_TIMER_SETTINGS)

.PHONY: r1-views-check r1-views-check-cases r1-views-compare

r1-views-check:
	$(MAKE) --no-print-directory views-check $(r1_views_args)

r1-views-check-cases:
	$(MAKE) --no-print-directory views-check-cases $(r1_views_args)

# port arcs and clock tree paths of revision 1's views against release 1.4's
r1-views-compare:
	$(MAKE) --no-print-directory views-compare BACKEND=$(R1_ECO) VIEWS_BASE=7635d0c \
	  VIEWS_COMPARE_DIR=$(BUILD)/r1_views_compare
