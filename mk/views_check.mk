VIEWS_CHECK_DIR := $(BUILD)/views_check
VIEWS_CHECK_RUN ?= $(BUILD)/signoff/release
VIEWS_CHECK_SS_SPEF ?= $(VIEWS_CHECK_RUN)/parasitics/SS.spef
VIEWS_CHECK_FF_SPEF ?= $(VIEWS_CHECK_RUN)/parasitics/FF.spef
VIEWS_CHECK_NETLIST ?= $(BUILD)/backend/final.v
VIEWS_CHECK_DEF ?= $(BUILD)/backend/final.def
# the parasitics that the view writer read, against which the extraction shift is measured
VIEWS_CHECK_WRITER_SPEF ?= $(BUILD)/backend/final.spef
# transition (ps) and load (fF): the integration notes' point, then one on the grid of every table
VIEWS_CHECK_POINTS := 20 5 80 46.08
VIEWS_CHECK_SESSIONS := SS_signoff FF_signoff SS_writer FF_writer
VIEWS_CHECK_TIMING := $(foreach session,$(VIEWS_CHECK_SESSIONS),$(VIEWS_CHECK_DIR)/timing_$(session).txt)

# arguments of the check with the slow model $(1) and the abstract $(2)
views_check_args = --slow $(1) --fast views/$(TOP)_fast.lib --lef $(2) --die $(VIEWS_CHECK_DEF) \
  --netlist $(VIEWS_CHECK_NETLIST) --pins views/$(TOP)_pins.txt \
  --func-sdc views/$(TOP)_func.sdc --shift-sdc views/$(TOP)_shift.sdc \
  --timing SS $(VIEWS_CHECK_DIR)/timing_SS_signoff.txt --timing FF $(VIEWS_CHECK_DIR)/timing_FF_signoff.txt \
  --writer-timing SS $(VIEWS_CHECK_DIR)/timing_SS_writer.txt --writer-timing FF $(VIEWS_CHECK_DIR)/timing_FF_writer.txt \
  --spef SS $(VIEWS_CHECK_SS_SPEF) --spef FF $(VIEWS_CHECK_FF_SPEF) --writer-spef $(VIEWS_CHECK_WRITER_SPEF) \
  --points $(VIEWS_CHECK_POINTS)

.PHONY: views-check views-check-timing views-check-cases

# one session a corner and parasitics file, side by side, since a session with two corners mixes
# their delays
views-check-timing:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@pids=; \
	for session in $(VIEWS_CHECK_SESSIONS); do \
	  corner=$${session%_*}; \
	  case $$session in \
	    SS_signoff) spef=$(VIEWS_CHECK_SS_SPEF);; \
	    FF_signoff) spef=$(VIEWS_CHECK_FF_SPEF);; \
	    *) spef=$(VIEWS_CHECK_WRITER_SPEF);; \
	  esac; \
	  VIEWS_CORNER=$$corner VIEWS_NETLIST=$(VIEWS_CHECK_NETLIST) VIEWS_SPEF=$$spef VIEWS_SDC=views/$(TOP)_func.sdc \
	    VIEWS_POINTS="$(VIEWS_CHECK_POINTS)" VIEWS_OUT=$(VIEWS_CHECK_DIR)/timing_$$session.txt \
	    /usr/bin/time -f "$$session %e s %M KB" -o $(VIEWS_CHECK_DIR)/timing_$$session.time \
	    openroad -exit scripts/views_timing.tcl > $(VIEWS_CHECK_DIR)/timing_$$session.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -e '^error' -e '^Error' -e '^wrote' $(VIEWS_CHECK_TIMING:.txt=.log); \
	cat $(VIEWS_CHECK_TIMING:.txt=.time); \
	exit $$status

views-check: views-check-timing
	python3 scripts/views_check.py $(call views_check_args,views/$(TOP)_slow.lib,views/$(TOP).lef) \
	  --report $(VIEWS_CHECK_DIR)/report.txt

# the check must reject each bad input with exit 1 and its own message, which the committed
# views must not give; the layout's timing is measured once and taken by every run
views-check-cases:
	@mkdir -p $(VIEWS_CHECK_DIR)/cases
	@(for file in $(VIEWS_CHECK_TIMING); do test -s $$file || exit 1; done) \
	  || $(MAKE) --no-print-directory views-check-timing
	sed -f tests/cases/views_check_arc_moved.sed views/$(TOP)_slow.lib > $(VIEWS_CHECK_DIR)/cases/arc_moved_slow.lib
	sed -f tests/cases/views_check_pin_renamed.sed views/$(TOP).lef > $(VIEWS_CHECK_DIR)/cases/pin_renamed.lef
	@failed=0; \
	python3 scripts/views_check.py $(call views_check_args,views/$(TOP)_slow.lib,views/$(TOP).lef) \
	  --report $(VIEWS_CHECK_DIR)/cases/committed.txt > $(VIEWS_CHECK_DIR)/cases/committed.log 2>&1; \
	echo "committed views: exit $$?"; \
	if grep -q -e ': egr_tready setup rise core_clk:' -e 'cfg_req of the netlist is no pin' \
	  $(VIEWS_CHECK_DIR)/cases/committed.log; then echo "committed views give a case's message"; failed=1; fi; \
	python3 scripts/views_check.py \
	  $(call views_check_args,$(VIEWS_CHECK_DIR)/cases/arc_moved_slow.lib,views/$(TOP).lef) \
	  --report $(VIEWS_CHECK_DIR)/cases/arc_moved.txt > $(VIEWS_CHECK_DIR)/cases/arc_moved.log 2>&1; \
	status=$$?; echo "views_check_arc_moved: exit $$status"; \
	grep '^beyond: SS .*: egr_tready setup rise core_clk:' $(VIEWS_CHECK_DIR)/cases/arc_moved.log \
	  && [ $$status -eq 1 ] || failed=1; \
	python3 scripts/views_check.py \
	  $(call views_check_args,views/$(TOP)_slow.lib,$(VIEWS_CHECK_DIR)/cases/pin_renamed.lef) \
	  --report $(VIEWS_CHECK_DIR)/cases/pin_renamed.txt > $(VIEWS_CHECK_DIR)/cases/pin_renamed.log 2>&1; \
	status=$$?; echo "views_check_pin_renamed: exit $$status"; \
	grep -e 'port cfg_req of the netlist is no pin of the abstract' \
	  -e 'pin of the abstract cfg_request is no port of the netlist' $(VIEWS_CHECK_DIR)/cases/pin_renamed.log \
	  | grep -c . | grep -qx 2 && [ $$status -eq 1 ] || failed=1; \
	grep '^error: .*cfg_req' $(VIEWS_CHECK_DIR)/cases/pin_renamed.log; \
	test $$failed -eq 0
