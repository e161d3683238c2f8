# scan shift of revision 1, whose spare clusters each hold a scan flop on no chain
R1_SCAN_DIR := $(BUILD)/r1_scan
R1_SCAN_NETLIST ?= $(BUILD)/eco_r1/final.v
R1_SCAN_CHAINS ?= $(or $(wildcard $(BUILD)/eco_r1/scan_chains.txt),$(BUILD)/layout/scan_chains.txt)
R1_SPARE_PREFIX := spare_

.PHONY: r1-scan-shift r1-scan-shift-cases

r1-scan-shift:
	SIM="$(SIM4)" python3 scripts/scan_shift.py --netlist $(R1_SCAN_NETLIST) --chains $(R1_SCAN_CHAINS) \
	  --exclude-prefix $(R1_SPARE_PREFIX) --out $(R1_SCAN_DIR)/scan_shift

# release 1.4's final netlist with two spare clusters added must fail without the prefix
# and pass with it, leaving out exactly the two spare flops
r1-scan-shift-cases:
	@mkdir -p $(R1_SCAN_DIR)/cases
	python3 tests/cases/scan_shift_two_spares.py $(BUILD)/backend/final.v $(R1_SCAN_DIR)/cases/two_spares.v
	@failed=0; \
	SIM="$(SIM4)" python3 scripts/scan_shift.py --netlist $(R1_SCAN_DIR)/cases/two_spares.v \
	  --chains $(BUILD)/layout/scan_chains.txt --out $(R1_SCAN_DIR)/cases/without_prefix \
	  > $(R1_SCAN_DIR)/cases/without_prefix.log 2>&1; \
	status=$$?; echo "two_spares without prefix: exit $$status"; [ $$status -eq 1 ] || failed=1; \
	grep -q "spare_c0[12]_flop .* is on no chain" $(R1_SCAN_DIR)/cases/without_prefix.log || failed=1; \
	SIM="$(SIM4)" python3 scripts/scan_shift.py --netlist $(R1_SCAN_DIR)/cases/two_spares.v \
	  --chains $(BUILD)/layout/scan_chains.txt --exclude-prefix $(R1_SPARE_PREFIX) \
	  --out $(R1_SCAN_DIR)/cases/with_prefix > $(R1_SCAN_DIR)/cases/with_prefix.log 2>&1; \
	status=$$?; echo "two_spares with prefix $(R1_SPARE_PREFIX): exit $$status"; [ $$status -eq 0 ] || failed=1; \
	grep "left out by prefix" $(R1_SCAN_DIR)/cases/with_prefix.log; \
	grep -qx "2 scan flops on no chain left out by prefix $(R1_SPARE_PREFIX)" $(R1_SCAN_DIR)/cases/with_prefix.log || failed=1; \
	test $$failed -eq 0
