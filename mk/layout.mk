LAYOUT_OUT ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_OUT)/$(TOP).v
layout_env = LAYOUT_DIR=$(LAYOUT_OUT) LAYOUT_NETLIST=$(LAYOUT_NETLIST)
LAYOUT_SCRIPTS := flow/settings.tcl flow/load.tcl $(wildcard constraints/*.sdc) $(GRADE_HOOKS)
CHECK_CASES := $(wildcard tests/cases/*.tcl $(if $(VARIANT),tests/cases/$(VARIANT)/*.tcl))

.PHONY: floorplan place ir-estimate check-floorplan check-floorplan-cases

floorplan: $(LAYOUT_OUT)/3_pdn.odb
place: $(LAYOUT_OUT)/4_placed.odb

$(LAYOUT_OUT)/1_floorplan.odb: $(LAYOUT_NETLIST) flow/floorplan.tcl flow/settings.tcl
	mkdir -p $(LAYOUT_OUT)
	$(call layout_stage,floorplan)

$(LAYOUT_OUT)/2_scan_swap.odb: $(LAYOUT_OUT)/1_floorplan.odb flow/scan_swap.tcl flow/settings.tcl
	$(call layout_stage,scan_swap)

$(LAYOUT_OUT)/3_pdn.odb: $(LAYOUT_OUT)/2_scan_swap.odb flow/pdn.tcl flow/settings.tcl
	$(call layout_stage,pdn)

$(LAYOUT_OUT)/4_1_global.odb: $(LAYOUT_OUT)/3_pdn.odb flow/place.tcl $(LAYOUT_SCRIPTS)
	$(call layout_stage,place)

$(LAYOUT_OUT)/4_2_stitched.odb: $(LAYOUT_OUT)/4_1_global.odb flow/scan_stitch.tcl $(LAYOUT_SCRIPTS)
	$(call layout_stage,scan_stitch)

$(LAYOUT_OUT)/4_placed.odb: $(LAYOUT_OUT)/4_2_stitched.odb flow/resize.tcl $(LAYOUT_SCRIPTS)
	$(call layout_stage,resize)
	grep -h '^place:' $(LAYOUT_OUT)/resize.log

# spare clusters between placement and the clock tree
SPARE_REPORT := $(LAYOUT_OUT)/spares.rpt
SPARE_PREFIX := spare_

.PHONY: spares

spares: $(LAYOUT_OUT)/4_3_spares.odb

$(LAYOUT_OUT)/4_3_spares.odb: $(LAYOUT_OUT)/4_placed.odb flow/spares.tcl flow/spare_rule.tcl $(LAYOUT_SCRIPTS)
	$(call layout_stage,spares)
	grep -h '^spares:' $(LAYOUT_OUT)/spares.log

# static drop of the grid at a uniform activity (ACTIVITY, default 0.2)
ir-estimate: $(LAYOUT_OUT)/4_placed.odb flow/ir_estimate.tcl
	$(call layout_stage,ir_estimate)
	grep -h -E 'Net  |Total power|Percentage drop' $(LAYOUT_OUT)/ir_estimate.log

# floorplan and scan targets on the placed design
check-floorplan: $(LAYOUT_OUT)/$(PLACED_DB).odb
	$(layout_env) CHECK_PLACED_DEF=$(LAYOUT_OUT)/$(PLACED_DB).def openroad -exit scripts/check_floorplan.tcl > $(LAYOUT_OUT)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|utilization|scan|check_floorplan|Error)' $(LAYOUT_OUT)/check_floorplan.log; \
	  exit $$status

# each case must make the check fail
check-floorplan-cases: $(LAYOUT_OUT)/$(PLACED_DB).odb
	@passed=0; failed=0; \
	for case in $(CHECK_CASES); do \
	  name=$$(basename $$case .tcl); \
	  $(layout_env) CHECK_PLACED_DEF=$(LAYOUT_OUT)/$(PLACED_DB).def CHECK_CASE=$$case openroad -exit scripts/check_floorplan.tcl > $(LAYOUT_OUT)/case_$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL' $(LAYOUT_OUT)/case_$$name.log; then \
	    echo "caught: $$name: $$(grep -m1 '^FAIL' $(LAYOUT_OUT)/case_$$name.log)"; passed=$$((passed + 1)); \
	  else \
	    echo "missed: $$name (exit $$status)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
