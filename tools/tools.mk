# synthesis; a third argument names another file list (the patched copy of revision 1)
SYNTH_THREADS ?= 4
SYNTH_VT ?= LVT SLVT
synth_run = gatesyn tools/synth.tcl out=$(1) engines=$(2) grade=$(GRADE_MHZ) threads=$(SYNTH_THREADS) \
  vt="$(SYNTH_VT)" files=$(or $(3),rtl/files.f) sdc=constraints/$(TOP)_func.sdc

# equivalence; equiv_reference takes another file list as its second argument and cell models
# as its third
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS = $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeram7_64x28,$(ASAP7_NLDM)/$(macro).lib)
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,SIMPLE INVBUF AO OA SEQ,\
  $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) $(EQUIV_MACROS)
EQUIV_BOXES = $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_2*.lib) $(EQUIV_MACROS)
equiv_reference = gatesyn ref --top $(TOP) -G ENGINES=$(ENGINES) -D $(GRADE_DEFINE) --remove-port scan_out \
  $(addprefix --lib ,$(EQUIV_BOXES)) --findings $(1).found -o $(1) -f $(or $(2),rtl/files.f)$(if $(3), $(3))
equiv_prepare = tclsh tools/eqcheck/prepare.tcl $(1) $(2) $(3) $(TOP) $(EQUIV_LIBS)
equiv_run = eqcheck --config job.yaml
