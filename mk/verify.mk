VERIFY_DIR := $(BUILD)/verify

# newest stitched netlist, routed once the backend has written it
SCAN_NETLIST ?= $(or $(wildcard $(BUILD)/backend/final.v),$(BUILD)/layout/$(TOP)_placed.v)
SCAN_CHAINS ?= $(BUILD)/layout/scan_chains.txt
VT_DESIGN ?= $(or $(firstword $(wildcard $(BUILD)/backend/final.def $(BUILD)/layout/4_placed.def)),$(BUILD)/synth/$(TOP).v)
VT_LIMIT_PCT := 25
RESET_X_SOURCES ?= -f rtl/files.f $(wildcard tb/models/*.v)
RESET_X_DIR ?= $(VERIFY_DIR)/reset_x

.PHONY: verify scan-shift scan-shift-unfiltered reset-x vt-mix verify-cases

verify: scan-shift reset-x vt-mix

# every chain shifts; the spare flip-flops are left out by their prefix, as many as the spare
# stage placed
scan-shift:
	@mkdir -p $(VERIFY_DIR)
	@flops=$$(awk '$$1 == "spare_flops" { print $$2 }' $(SPARE_REPORT)); test -n "$$flops" || exit 1; \
	SIM="$(SIM4)" python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --exclude-prefix $(SPARE_PREFIX) --out $(VERIFY_DIR)/scan_shift > $(VERIFY_DIR)/scan_shift.log 2>&1; \
	status=$$?; cat $(VERIFY_DIR)/scan_shift.log; \
	echo "spare stage report: $$flops spare flip-flops"; \
	test $$status -eq 0 && grep -qx "$$flops scan flops on no chain left out by prefix $(SPARE_PREFIX)" $(VERIFY_DIR)/scan_shift.log

# without the prefix the check must fail, on the spare flip-flops alone
scan-shift-unfiltered:
	@mkdir -p $(VERIFY_DIR)
	@SIM="$(SIM4)" python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(VERIFY_DIR)/scan_shift_unfiltered > $(VERIFY_DIR)/scan_shift_unfiltered.log 2>&1; \
	status=$$?; echo "scan shift without the spare prefix: exit $$status"; \
	grep '^error' $(VERIFY_DIR)/scan_shift_unfiltered.log | head -3; \
	[ $$status -eq 1 ] && ! grep '^error' $(VERIFY_DIR)/scan_shift_unfiltered.log | grep -v -q -e 'spare_c[0-9]*_flop' -e 'more scan flops'

reset-x:
	SIM="$(SIM4)" scripts/reset_x.sh $(RESET_X_DIR) $(RESET_X_SOURCES)

vt-mix:
	@mkdir -p $(VERIFY_DIR)
	python3 scripts/vt_mix.py $(VT_DESIGN) --limit $(VT_LIMIT_PCT) --report $(VERIFY_DIR)/vt_mix.rpt

# each check must reject its bad input with exit 1, not pass and not fail to run. The short chain
# must fail on the shift, which measures one flop more than the file lists. The only other error
# allowed is the left-out flop on no chain.
SCAN_SHORT_CHAIN := 3
SCAN_SHORT_POSITION := 406
SCAN_SHORT_CHAINS ?= $(VERIFY_DIR)/cases/scan_chain_short.txt

verify-cases:
	@mkdir -p $(VERIFY_DIR)/cases
	@failed=0; \
	rm -f $(VERIFY_DIR)/cases/scan_chain_short.txt; \
	python3 tests/cases/scan_chain_short.py $(SCAN_CHAINS) $(VERIFY_DIR)/cases/scan_chain_short.txt \
	  --chain $(SCAN_SHORT_CHAIN) --position $(SCAN_SHORT_POSITION) || failed=1; \
	SIM="$(SIM4)" python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_SHORT_CHAINS) \
	  --exclude-prefix $(SPARE_PREFIX) --out $(VERIFY_DIR)/cases/scan_shift > $(VERIFY_DIR)/cases/scan_shift.log 2>&1; \
	status=$$?; echo "scan_chain_short: exit $$status"; \
	full=$$(grep -c '^$(SCAN_SHORT_CHAIN) ' $(SCAN_CHAINS)); \
	reason="error: chain $(SCAN_SHORT_CHAIN): MISMATCH, file $$((full - 1)) flops inversion [01], shift $$full inversion [01]"; \
	grep '^error' $(VERIFY_DIR)/cases/scan_shift.log; \
	if [ $$status -ne 1 ] || ! grep -qx "$$reason" $(VERIFY_DIR)/cases/scan_shift.log \
	  || [ $$(grep -c '^error' $(VERIFY_DIR)/cases/scan_shift.log) -ne 2 ] \
	  || ! grep -q '^error: scan flop .* is on no chain$$' $(VERIFY_DIR)/cases/scan_shift.log; then \
	  echo "missed: scan_chain_short, see $(VERIFY_DIR)/cases/scan_shift.log"; failed=1; \
	else echo "caught: scan_chain_short"; fi; \
	SIM="$(SIM4)" scripts/reset_x.sh $(VERIFY_DIR)/cases/reset_x tests/cases/reset_x_unreset_ready.v \
	  > $(VERIFY_DIR)/cases/reset_x.log 2>&1; \
	status=$$?; echo "reset_x_unreset_ready: exit $$status"; [ $$status -eq 1 ] || failed=1; \
	python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.v --limit $(VT_LIMIT_PCT) \
	  > $(VERIFY_DIR)/cases/vt_mix.log 2>&1; \
	status=$$?; echo "vt_mix_slvt_heavy: exit $$status"; [ $$status -eq 1 ] || failed=1; \
	test $$failed -eq 0

# windows of the die that the deck check drew, over the runs named in DRC_RUNS
DRC_RUNS ?= $(BUILD)/signoff/release
DIE_SIZE = $(shell python3 -c "import json; d = json.load(open('$(firstword $(DRC_RUNS))/report.json'))['figures']; print(d['die_width_um'], d['die_height_um'])")

.PHONY: drc-windows drc-windows-case

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --die $(DIE_SIZE) $(DRC_RUNS)

drc-windows-case:
	@mkdir -p $(VERIFY_DIR)/cases/drc_windows/drc
	$(PYTHON_EXE) tests/cases/drc_windows_two_windows.py $(VERIFY_DIR)/cases/drc_windows/drc/window0.gds
	@$(PYTHON_EXE) scripts/drc_windows.py --die 157.626 100.44 $(VERIFY_DIR)/cases/drc_windows \
	  > $(VERIFY_DIR)/cases/drc_windows.log 2>&1; status=$$?; cat $(VERIFY_DIR)/cases/drc_windows.log; \
	if [ $$status -eq 1 ] && grep -q '^error: .*window0.gds: no clear window' $(VERIFY_DIR)/cases/drc_windows.log; then \
	  echo "caught: drc_windows_two_windows"; else echo "missed: drc_windows_two_windows (exit $$status)"; exit 1; fi
# the windows that no deck-check run drew, with the region and the signal wire shapes of each,
# from a map of drawn windows that make drc-windows printed (committed under runs/figures)
DRC_MAP ?= runs/figures/$(GRADE)/drc_windows.txt
DRC_SETTINGS = flow/settings.tcl $(if $(filter compact,$(VARIANT)),flow/settings_compact.tcl)
MACRO_LEFS = $(foreach master,fakeregfile_128x64 fakeram_256x128 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
UNDRAWN_ARGS = --def $(BACKEND)/final.def --lef $(MACRO_LEFS) --settings $(DRC_SETTINGS)

.PHONY: undrawn-windows undrawn-windows-case

undrawn-windows:
	$(PYTHON_EXE) scripts/undrawn_windows.py --map $(DRC_MAP) $(UNDRAWN_ARGS) --label $(notdir $(BUILD))

# a map one column short of the die's grid must stop the script
undrawn-windows-case:
	@mkdir -p $(VERIFY_DIR)/cases
	sed 's/^\([#.To]*\)[#.To]$$/\1/' $(DRC_MAP) > $(VERIFY_DIR)/cases/drc_map_short.txt
	@$(PYTHON_EXE) scripts/undrawn_windows.py --map $(VERIFY_DIR)/cases/drc_map_short.txt $(UNDRAWN_ARGS) \
	  > $(VERIFY_DIR)/cases/undrawn_windows.log 2>&1; status=$$?; cat $(VERIFY_DIR)/cases/undrawn_windows.log; \
	if [ $$status -eq 1 ] && grep -q '^error: .*the die.s grid is' $(VERIFY_DIR)/cases/undrawn_windows.log; then \
	  echo "caught: drc_map_short"; else echo "missed: drc_map_short (exit $$status)"; exit 1; fi
# setup, hold and clock-to-output of the two Liberty views, by interface
liberty-ports:
	python3 scripts/liberty_ports.py $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib

# a view cut inside a pin group must stop the script
liberty-ports-case:
	@mkdir -p $(VERIFY_DIR)/cases
	sed -f tests/cases/liberty_pin_cut.sed $(VIEWS)/$(TOP)_slow.lib > $(VERIFY_DIR)/cases/liberty_pin_cut.lib
	@python3 scripts/liberty_ports.py $(VERIFY_DIR)/cases/liberty_pin_cut.lib $(VIEWS)/$(TOP)_fast.lib \
	  > $(VERIFY_DIR)/cases/liberty_pin_cut.log 2>&1; status=$$?; cat $(VERIFY_DIR)/cases/liberty_pin_cut.log; \
	if [ $$status -eq 1 ] && grep -q '^error: .*the file ends inside pin(cfg_req)' $(VERIFY_DIR)/cases/liberty_pin_cut.log; then \
	  echo "caught: liberty_pin_cut"; else echo "missed: liberty_pin_cut (exit $$status)"; exit 1; fi

# every grade has g1125's outline and pins, so that one abstract serves the DPU for both
LEF_REFERENCE := views/g1125/$(TOP).lef

.PHONY: lef-compare lef-compare-case

lef-compare:
	python3 scripts/lef_compare.py $(LEF_REFERENCE) $(VIEWS)/$(TOP).lef
	python3 scripts/lef_compare.py $(LEF_REFERENCE) $(BACKEND)/views/$(TOP).lef

# a pin moved by one track must fail it
lef-compare-case:
	@mkdir -p $(VERIFY_DIR)/cases
	sed -f tests/cases/lef_pin_moved.sed $(LEF_REFERENCE) > $(VERIFY_DIR)/cases/lef_pin_moved.lef
	@if cmp -s $(LEF_REFERENCE) $(VERIFY_DIR)/cases/lef_pin_moved.lef; then \
	  echo "error: the case changed nothing"; exit 1; fi
	@python3 scripts/lef_compare.py $(LEF_REFERENCE) $(VERIFY_DIR)/cases/lef_pin_moved.lef \
	  > $(VERIFY_DIR)/cases/lef_pin_moved.log 2>&1; status=$$?; cat $(VERIFY_DIR)/cases/lef_pin_moved.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin dsc_ready' $(VERIFY_DIR)/cases/lef_pin_moved.log; then \
	  echo "caught: lef_pin_moved"; else echo "missed: lef_pin_moved (exit $$status)"; exit 1; fi

# pins by edge and rank alone, for an abstract of another outline; LEF_RANK_CANDIDATE must be
# named, so that the target has nothing to pass on by default
LEF_RANK_REFERENCE ?= views/g1125/$(TOP).lef
LEF_RANK_CANDIDATE ?=
LEF_RANK_CASES ?= $(VERIFY_DIR)/cases

.PHONY: lef-compare-rank lef-compare-rank-case

lef-compare-rank:
	@if [ -z "$(LEF_RANK_CANDIDATE)" ]; then echo "error: LEF_RANK_CANDIDATE names no abstract"; exit 2; fi
	python3 scripts/lef_compare.py --by-rank $(LEF_RANK_REFERENCE) $(LEF_RANK_CANDIDATE)

# two neighbouring pins of the south edge with their names exchanged must fail on their rank
lef-compare-rank-case:
	@mkdir -p $(LEF_RANK_CASES)
	sed -f tests/cases/lef_pins_swapped.sed $(LEF_REFERENCE) > $(LEF_RANK_CASES)/lef_pins_swapped.lef
	@if cmp -s $(LEF_REFERENCE) $(LEF_RANK_CASES)/lef_pins_swapped.lef; then \
	  echo "error: the case changed nothing"; exit 1; fi
	@python3 scripts/lef_compare.py --by-rank $(LEF_REFERENCE) $(LEF_RANK_CASES)/lef_pins_swapped.lef \
	  > $(LEF_RANK_CASES)/lef_pins_swapped.log 2>&1; status=$$?; cat $(LEF_RANK_CASES)/lef_pins_swapped.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin egr_tdata\[[34]\]: rank ' $(LEF_RANK_CASES)/lef_pins_swapped.log \
	  && ! grep '^FAIL' $(LEF_RANK_CASES)/lef_pins_swapped.log | grep -v -q '^FAIL pin egr_tdata\[[34]\]: '; then \
	  echo "caught: lef_pins_swapped"; else echo "missed: lef_pins_swapped (exit $$status)"; exit 1; fi

# every pipe table of the README renders as a table (markdown-it with the GitHub table rule,
# from the python3-markdown-it package of the system's Python)
MARKDOWN_PYTHON ?= /usr/bin/python3
.PHONY: readme-tables readme-tables-case

readme-tables:
	$(MARKDOWN_PYTHON) scripts/readme_tables.py README.md

# a delimiter row with a cell more than its header must stop the check
readme-tables-case:
	@mkdir -p $(VERIFY_DIR)/cases
	awk '/^\|[-|]+\|$$/ && !done {print $$0 "---|"; done = 1; next} {print}' README.md > $(VERIFY_DIR)/cases/readme_delimiter.md
	@$(MARKDOWN_PYTHON) scripts/readme_tables.py $(VERIFY_DIR)/cases/readme_delimiter.md > $(VERIFY_DIR)/cases/readme_tables.log 2>&1; \
	status=$$?; cat $(VERIFY_DIR)/cases/readme_tables.log; \
	if [ $$status -eq 1 ] && grep -q 'does not render as a table' $(VERIFY_DIR)/cases/readme_tables.log; then \
	  echo "caught: readme_delimiter"; else echo "missed: readme_delimiter (exit $$status)"; exit 1; fi
