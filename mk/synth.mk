SYNTH_OUT := $(BUILD)/synth
EQUIV_OUT ?= $(BUILD)/equiv
RTL_FILES = $(shell grep -v -e '^\s*$$' -e '^\s*[#+/]' rtl/files.f)
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: synth synth-engines equiv early

# synthesis
synth: $(SYNTH_OUT)/$(TOP).v

$(SYNTH_OUT)/$(TOP).v: rtl/files.f $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(SYNTH_OUT)
	$(call synth_run,$(SYNTH_OUT),$(ENGINES)) > $(SYNTH_OUT)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_OUT)/synth.log; exit 1; }
	cat $(SYNTH_OUT)/reports/summary.txt

# cell count at each accepted engine count
synth-engines:
	for engines in 2 3 4; do \
	  mkdir -p $(SYNTH_OUT)/engines_$$engines; \
	  $(call synth_run,$(SYNTH_OUT)/engines_$$engines,$$engines) \
	    > $(SYNTH_OUT)/engines_$$engines/synth.log 2>&1 || exit 1; \
	  cat $(SYNTH_OUT)/engines_$$engines/reports/summary.txt; \
	done

# equivalence of the last netlist of the layout flow, else of synthesis, with the RTL of
# EQUIV_FILES; the stages of the synthesis run in EQUIV_STAGES guide the proof, and make
# brings that run's netlist up to date first. The checker refuses paths through links, so it
# runs in the real folder
EQUIV_NETLIST ?= $(or $(shell ls -t $(BUILD)/layout/*.v 2>/dev/null | head -1),$(SYNTH_OUT)/$(TOP).v)
EQUIV_FILES ?= rtl/files.f
EQUIV_STAGES ?= $(SYNTH_OUT)/stages
EQUIV_SYNTH ?= $(patsubst %/stages,%,$(EQUIV_STAGES))/$(TOP).v

# models of the kit cells that the RTL instantiates, the revision cells' tie cells
EQUIV_MODELS ?= $(wildcard tb/models/TIE*.v)

equiv: $(EQUIV_SYNTH)
	rm -rf $(EQUIV_OUT)
	mkdir -p $(EQUIV_OUT)/in
	$(call equiv_reference,$(EQUIV_OUT)/in/ref.v,$(EQUIV_FILES),$(EQUIV_MODELS)) > $(EQUIV_OUT)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_OUT)/reference.log; exit 1; }
	$(call equiv_prepare,$(EQUIV_NETLIST),$(EQUIV_STAGES),$(EQUIV_OUT))
	@echo "equivalence of $(EQUIV_NETLIST) with the RTL"
	@if [ $(EQUIV_NETLIST) -ot $(EQUIV_SYNTH) ]; then \
	  echo "note: $(EQUIV_NETLIST) is older than the synthesized netlist"; fi
	cd $$(realpath $(EQUIV_OUT)) && $(equiv_run) > run.log 2>&1; \
	  status=$$?; tail -3 run.log; exit $$status

# constraints and taps before routing, on the last placed layout, else on the netlist
EARLY_INPUT ?= $(or $(shell ls -t $(BUILD)/layout/*.def 2>/dev/null | head -1),$(SYNTH_OUT)/$(TOP).v)

early: $(EARLY_INPUT)
	$(SIGNOFF) run $(CONFIG) --early $(EARLY_INPUT)
