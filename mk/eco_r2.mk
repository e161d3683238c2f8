# Revision 2: a change in metal alone on revision 1's final layout of the grade. rtl/ and
# eco/r1/ stay as they are; make copies rtl/, applies revision 1's patch and then
# eco/r2/revision2.patch, and the copy's file list names the copy.
R2_DIR := $(BUILD)/r2
R2_RTL := $(R2_DIR)/rtl
R2_PATCH := eco/r2/revision2.patch
R2_SYNTH_OUT := $(R2_DIR)/synth
R2_SOURCES = +define+$(GRADE_DEFINE) -f $(R2_RTL)/files.f $(wildcard tb/models/*.v) $(R1_MODELS)

.PHONY: r2-rtl r2-synth r2-lint

r2-rtl: $(R2_RTL)/files.f

$(R2_RTL)/files.f: rtl/files.f $(RTL_FILES) $(R1_PATCH) $(R2_PATCH)
	rm -rf $(R2_RTL) && mkdir -p $(R2_DIR)
	cp -r rtl $(R2_RTL)
	patch -d $(R2_DIR) -p1 --no-backup-if-mismatch --quiet < $(R1_PATCH)
	patch -d $(R2_DIR) -p1 --no-backup-if-mismatch --quiet < $(R2_PATCH)
	sed -i 's#^rtl/#$(R2_RTL)/#' $@
	@echo "r2-rtl: $(R1_PATCH) and $(R2_PATCH) applied to $(R2_RTL)"

r2-lint: $(R2_RTL)/files.f
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL $(R2_SOURCES) --top-module $(TOP)

# the twice-patched RTL synthesized by release 1.4's synthesis script
r2-synth: $(R2_SYNTH_OUT)/$(TOP).v

$(R2_SYNTH_OUT)/$(TOP).v: $(R2_RTL)/files.f $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(R2_SYNTH_OUT)
	$(call synth_run,$(R2_SYNTH_OUT),$(ENGINES),$(R2_RTL)/files.f) > $(R2_SYNTH_OUT)/synth.log 2>&1 \
	  || { tail -40 $(R2_SYNTH_OUT)/synth.log; exit 1; }
	cat $(R2_SYNTH_OUT)/reports/summary.txt

# the change in metal alone on revision 1's final database of the grade: the nets that it needs
# are found in revision 1's netlist, then the stage rewires spares and revision cells and
# routes the touched nets again, in a folder of its own
R2_ECO := $(BUILD)/eco_r2
R2_LIBERTY = $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*))
r2_stage = /usr/bin/time -f "$(1)$(2) %e s %M KB" -o $(R2_ECO)/$(1)$(2).time \
  env ECO_DIR=$(R2_ECO) START_DIR=$(R1_ECO) BACKEND_DIR=$(3) LAYOUT_DIR=$(4) CHAIN_FILE=$(R1_SCAN_CHAINS) \
  $(PNR) -exit flow/$(1).tcl > $(R2_ECO)/$(1)$(2).log 2>&1 \
  || { grep -i -e error -e '^$(1):' $(R2_ECO)/$(1)$(2).log | tail -20; exit 1; }

.PHONY: r2-eco r2-find

r2-find: $(R2_ECO)/found.tcl
r2-eco: $(R2_ECO)/final.def

$(R2_ECO)/found.tcl: $(R1_ECO)/final.v scripts/eco_r2_find.py
	mkdir -p $(R2_ECO)
	python3 scripts/eco_r2_find.py --netlist $< --liberty $(R2_LIBERTY) --out $@ > $(R2_ECO)/find.log 2>&1 \
	  || { cat $(R2_ECO)/find.log; exit 1; }
	grep -v '^ ' $(R2_ECO)/find.log

$(R2_ECO)/final.def: $(R2_ECO)/found.tcl $(R1_ECO)/final.def flow/eco_r2.tcl $(BACKEND_SCRIPTS)
	$(call r2_stage,eco_r2,,$(R2_ECO),$(BUILD)/layout)
	grep -h '^eco_r2:' $(R2_ECO)/eco_r2.log

$(R2_ECO)/final.gds: $(R2_ECO)/final.def flow/gds.py
	/usr/bin/time -f "gds %e s %M KB" -o $(R2_ECO)/gds.time \
	  klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ \
	  -rd technology=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd gds="$(GDS_CELLS)" -rd allow_empty='$(GDS_EMPTY)' > $(R2_ECO)/gds.log 2>&1 \
	  || { tail -20 $(R2_ECO)/gds.log; exit 1; }
	tail -1 $(R2_ECO)/gds.log

$(R2_ECO)/handoff.spef: $(R2_ECO)/final.def flow/extract.tcl flow/settings.tcl
	/usr/bin/time -f "extract %e s %M KB" -o $(R2_ECO)/extract.time \
	  env BACKEND_DIR=$(R2_ECO) openroad -no_splash -exit flow/extract.tcl > $(R2_ECO)/extract.log 2>&1 \
	  || { tail -20 $(R2_ECO)/extract.log; exit 1; }
	grep '^extract:' $(R2_ECO)/extract.log

# the views stage on the changed layout, with the chain order of revision 2
$(R2_ECO)/views/$(TOP).lef: $(R2_ECO)/final.def $(R2_ECO)/handoff.spef flow/views.tcl $(VIEW_STAGE_SCRIPTS) $(VIEW_TIMER_SETTINGS) $(BACKEND_SCRIPTS)
	VIEW_CORNER=slow VIEW_MODE=func VIEW_TIMER_SETTINGS=$(VIEW_TIMER_SETTINGS) $(call r2_stage,views,_slow_func,$(R2_ECO),$(R2_ECO))
	VIEW_CORNER=fast VIEW_MODE=func VIEW_TIMER_SETTINGS=$(VIEW_TIMER_SETTINGS) $(call r2_stage,views,_fast_func,$(R2_ECO),$(R2_ECO))
	VIEW_CORNER=slow VIEW_MODE=shift VIEW_TIMER_SETTINGS=$(VIEW_TIMER_SETTINGS) $(call r2_stage,views,_slow_shift,$(R2_ECO),$(R2_ECO))

.PHONY: r2-gds r2-extract r2-views r2-layout r2-picture r2-ir-estimate

r2-gds: $(R2_ECO)/final.gds
r2-extract: $(R2_ECO)/handoff.spef
r2-views: $(R2_ECO)/views/$(TOP).lef
r2-layout: r2-synth r2-gds r2-views

r2-ir-estimate: $(R2_ECO)/final.def
	cp $(LAYOUT_OUT)/power_sources.txt $(R2_ECO)/power_sources.txt
	LAYOUT_DIR=$(R2_ECO) IR_STAGE=final $(PNR) -exit flow/ir_estimate.tcl > $(R2_ECO)/ir_estimate.log 2>&1 \
	  || { tail -20 $(R2_ECO)/ir_estimate.log; exit 1; }
	grep -h -E 'Net  |Total power|Percentage drop|^ir_estimate' $(R2_ECO)/ir_estimate.log

# picture of the changed layout, memories outlined in white and the clusters whose spares the
# change uses ringed in yellow
R2_PICTURE_g1125 := runs/layout_r2.png
R2_PICTURE_g1250 := runs/layout_g1250_r2.png
R2_PICTURE := $(R2_PICTURE_$(GRADE))

r2-picture: $(R2_PICTURE)

$(R2_PICTURE): $(R2_ECO)/final.def flow/picture.tcl flow/settings.tcl scripts/spare_marks.py
	env BACKEND_DIR=$(R2_ECO) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(R2_ECO)/picture.log 2>&1 \
	  || { tail -20 $(R2_ECO)/picture.log; exit 1; }
	grep '^picture:' $(R2_ECO)/picture.log
	awk '$$1 == "used" { print "spare", $$3, $$4, $$5, $$6 }' $(R2_ECO)/eco_r2.rpt > $(R2_ECO)/used_spares.txt
	python3 scripts/spare_marks.py --def $(R2_ECO)/final.def --report $(R2_ECO)/used_spares.txt > $(R2_ECO)/layout_spares.mvg
	magick $(R2_ECO)/layout.png -fill none -stroke white -strokewidth 2 -draw "$$(cat $(R2_ECO)/layout_macros.mvg)" \
	  -stroke yellow -strokewidth 2 -draw "$$(cat $(R2_ECO)/layout_spares.mvg)" -colors 32 $@

# sign-off of revision 2 at the release bars, its sparse workload, and the project's own checks
R2_CONFIG := signoff/eco_r2.toml -D grade=$(GRADE)
R2_SCAN_DIR := $(BUILD)/r2_scan

.PHONY: r2-signoff r2-own-checks r2-scan-shift r2-scan-shift-unfiltered r2-vt-mix r2-lef-compare \
  r2-base-equiv r2-ci r2-drc-windows

r2-signoff: r2-layout
	status=0; \
	$(SIGNOFF) run $(R2_CONFIG) -j $(THREADS) --release --out $(BUILD)/signoff/r2_release || status=1; \
	$(SIGNOFF) run $(R2_CONFIG) -j $(THREADS) -D workload=test=sparse -D load=sparse \
	  --only design,bench,placement,power,ir,slack,goals --out $(BUILD)/signoff/r2_ir_sparse || status=1; \
	$(MAKE) r2-own-checks || status=1; \
	$(MAKE) r2-views-check || status=1; \
	$(MAKE) r2-views-check-cases || status=1; \
	exit $$status

r2-own-checks: r2-scan-shift r2-scan-shift-unfiltered r2-tests r2-tests-netlist r2-tests-cases r2-mutants \
  r2-vt-mix r2-lef-compare

# every chain shifts with the flag's flip-flop on its chain; the 35 unused spare flip-flops are
# left out by their prefix, and without the prefix the check fails on them alone
r2-scan-shift:
	@mkdir -p $(R2_SCAN_DIR)
	@SIM="$(SIM4)" python3 scripts/scan_shift.py --netlist $(R2_ECO)/final.v --chains $(R2_ECO)/scan_chains.txt \
	  --exclude-prefix $(R1_SPARE_PREFIX) --out $(R2_SCAN_DIR)/scan_shift > $(R2_SCAN_DIR)/scan_shift.log 2>&1; \
	status=$$?; cat $(R2_SCAN_DIR)/scan_shift.log; test $$status -eq 0 && \
	grep -qx "35 scan flops on no chain left out by prefix $(R1_SPARE_PREFIX)" $(R2_SCAN_DIR)/scan_shift.log

r2-scan-shift-unfiltered:
	@mkdir -p $(R2_SCAN_DIR)
	@SIM="$(SIM4)" python3 scripts/scan_shift.py --netlist $(R2_ECO)/final.v --chains $(R2_ECO)/scan_chains.txt \
	  --out $(R2_SCAN_DIR)/unfiltered > $(R2_SCAN_DIR)/unfiltered.log 2>&1; \
	status=$$?; echo "scan shift of revision 2 without the spare prefix: exit $$status"; \
	grep '^error' $(R2_SCAN_DIR)/unfiltered.log | head -3; \
	[ $$status -eq 1 ] && ! grep '^error' $(R2_SCAN_DIR)/unfiltered.log | grep -v -q -e 'spare_c[0-9]*_flop' -e 'more scan flops'

# revision 1's final layout against the twice-patched RTL: equivalence must fail, on ERROR bit 6,
# read data bit 6 and the REVISION bits alone (points.txt in the run folder)
r2-base-equiv:
	$(SIGNOFF) run $(R2_CONFIG) -j $(THREADS) -D layout=eco_r1 --only equiv --out $(BUILD)/signoff/r2_base_equiv; \
	status=$$?; echo "equivalence of revision 1's layout with the twice-patched RTL: exit $$status (1 expected)"; \
	cat $(BUILD)/signoff/r2_base_equiv/equiv/points.txt

# checks of every landing on the twice-patched RTL
r2-ci: $(R2_RTL)/files.f
	$(SIGNOFF) run $(R2_CONFIG) --only design,bench,coverage --out $(BUILD)/signoff/r2_ci_function
	$(MAKE) r2-tests
	$(MAKE) r2-mutants

r2-vt-mix:
	@mkdir -p $(R2_ECO)/verify
	python3 scripts/vt_mix.py $(R2_ECO)/final.def --limit $(VT_LIMIT_PCT) --report $(R2_ECO)/verify/vt_mix.rpt

r2-lef-compare:
	cmp $(VIEWS)/$(TOP).lef $(R2_ECO)/views/$(TOP).lef
	python3 scripts/lef_compare.py $(LEF_REFERENCE) $(R2_ECO)/views/$(TOP).lef

# deck check windows that hold revision 2's changed wires, over its runs
R2_DRC_RUNS ?= $(BUILD)/signoff/r2_release $(shell ls -d $(BUILD)/signoff/r2_drc_seed* 2>/dev/null | sort -V)

r2-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --die 157.626 100.44 --targets $(R2_ECO)/eco_r2_shapes.txt $(R2_DRC_RUNS)

# the views check and its bad inputs on revision 2's views, layout and sign-off run
R2_VIEWS_CHECK_RUN ?= $(BUILD)/signoff/r2_release
r2_views_args = VIEWS=views/$(GRADE)-r2 VIEWS_CHECK_DIR=$(BUILD)/r2_views_check \
  VIEWS_CHECK_RUN=$(R2_VIEWS_CHECK_RUN) VIEWS_CHECK_NETLIST=$(R2_ECO)/final.v \
  VIEWS_CHECK_DEF=$(R2_ECO)/final.def VIEWS_CHECK_WRITER_SPEF=$(R2_ECO)/handoff.spef

.PHONY: r2-views-check r2-views-check-cases r2-views-compare

r2-views-check:
	$(MAKE) --no-print-directory views-check $(r2_views_args)

r2-views-check-cases:
	$(MAKE) --no-print-directory views-check-cases $(r2_views_args)

# port arcs and clock tree paths of revision 2's views against revision 1's
r2-views-compare:
	@mkdir -p $(BUILD)/r2_views_compare
	@for corner in slow fast; do \
	  python3 scripts/views_compare.py views/$(GRADE)-r1/$(TOP)_$$corner.lib $(R2_ECO)/views/$(TOP)_$$corner.lib \
	    > $(BUILD)/r2_views_compare/$$corner.txt || exit 1; \
	  echo "wrote $(BUILD)/r2_views_compare/$$corner.txt"; \
	done

# clock arrivals of revision 2 and of revision 1, with the leaf that the flag's flip-flop joined
R2_FIGURES_RUN ?= $(BUILD)/signoff/r2_release
R2_FIGURES_BASE ?= $(BUILD)/signoff/r1_release

.PHONY: r2-clock-figures

r2-clock-figures:
	leaf=$$(awk '$$1 == "flag_leaf" { print $$2 }' $(R2_ECO)/eco_r2.rpt); test -n "$$leaf" || exit 1; \
	FIGURES_LEAVES=$$leaf $(MAKE) --no-print-directory clock-figures FIGURES_DIR=$(BUILD)/r2_figures \
	  FIGURES_RUN=$(R2_FIGURES_RUN) && \
	FIGURES_LEAVES=$$leaf $(MAKE) --no-print-directory clock-figures FIGURES_DIR=$(BUILD)/r2_figures/r1 \
	  FIGURES_RUN=$(R2_FIGURES_BASE)
