VIEWS_CHECK_DIR := $(BUILD)/views_check
VIEWS_CHECK_RUN ?= $(BUILD)/signoff/release
VIEWS_CHECK_SS_SPEF ?= $(VIEWS_CHECK_RUN)/parasitics/SS.spef
VIEWS_CHECK_FF_SPEF ?= $(VIEWS_CHECK_RUN)/parasitics/FF.spef
VIEWS_CHECK_NETLIST ?= $(BUILD)/backend/final.v
VIEWS_CHECK_DEF ?= $(BUILD)/backend/final.def
# the parasitics that the view writer read: the hand-off extraction, held to sign-off's
VIEWS_CHECK_WRITER_SPEF ?= $(BUILD)/backend/handoff.spef
# transition (ps) and load (fF): the integration notes' point, then one on the grid of every table
VIEWS_CHECK_POINTS := 20 5 80 46.08
VIEWS_CHECK_SESSIONS := SS_signoff FF_signoff SS_writer FF_writer
VIEWS_CHECK_TIMING := $(foreach session,$(VIEWS_CHECK_SESSIONS),$(VIEWS_CHECK_DIR)/timing_$(session).txt)

# arguments of the check with the slow model $(1) and the abstract $(2)
views_check_args = --slow $(1) --fast $(VIEWS)/$(TOP)_fast.lib --lef $(2) --die $(VIEWS_CHECK_DEF) \
  --netlist $(VIEWS_CHECK_NETLIST) --pins $(VIEWS)/$(TOP)_pins.txt \
  --func-sdc $(VIEWS)/$(TOP)_func.sdc --shift-sdc $(VIEWS)/$(TOP)_shift.sdc \
  --timing SS $(VIEWS_CHECK_DIR)/timing_SS_signoff.txt --timing FF $(VIEWS_CHECK_DIR)/timing_FF_signoff.txt \
  --writer-timing SS $(VIEWS_CHECK_DIR)/timing_SS_writer.txt --writer-timing FF $(VIEWS_CHECK_DIR)/timing_FF_writer.txt \
  --spef SS $(VIEWS_CHECK_SS_SPEF) --spef FF $(VIEWS_CHECK_FF_SPEF) --writer-spef $(VIEWS_CHECK_WRITER_SPEF) \
  --writer-settings $(VIEW_TIMER_SETTINGS) --points $(VIEWS_CHECK_POINTS)

.PHONY: views-check views-check-spef views-check-timing views-check-cases

# the hand-off extraction against sign-off's, net by net, at each corner
views-check-spef:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; for corner in SS FF; do \
	  spef=$(VIEWS_CHECK_SS_SPEF); [ $$corner = FF ] && spef=$(VIEWS_CHECK_FF_SPEF); \
	  python3 scripts/spef_compare.py --label "hand-off against sign-off $$corner" --reference $$spef \
	    --candidate $(VIEWS_CHECK_WRITER_SPEF) --tolerance 1 --max-beyond 0 --max-median 1 \
	    --report $(VIEWS_CHECK_DIR)/spef_$$corner.txt > $(VIEWS_CHECK_DIR)/spef_$$corner.log 2>&1 || status=1; \
	  cat $(VIEWS_CHECK_DIR)/spef_$$corner.log; \
	done; exit $$status

# one session a corner, timer and parasitics file, side by side, since a session with two corners
# mixes their delays: OpenSTA on sign-off's parasitics, and the writer's timer with its settings on
# the parasitics that it wrote the models from
views-check-timing:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@pids=; \
	for session in $(VIEWS_CHECK_SESSIONS); do \
	  corner=$${session%_*}; \
	  case $$session in \
	    SS_signoff) spef=$(VIEWS_CHECK_SS_SPEF); timer=openroad; settings=none;; \
	    FF_signoff) spef=$(VIEWS_CHECK_FF_SPEF); timer=openroad; settings=none;; \
	    *) spef=$(VIEWS_CHECK_WRITER_SPEF); timer=$(VIEW_WRITER); settings=$(VIEW_TIMER_SETTINGS);; \
	  esac; \
	  VIEWS_CORNER=$$corner VIEWS_NETLIST=$(VIEWS_CHECK_NETLIST) VIEWS_SPEF=$$spef VIEWS_SDC=$(VIEWS)/$(TOP)_func.sdc \
	    VIEWS_POINTS="$(VIEWS_CHECK_POINTS)" VIEWS_OUT=$(VIEWS_CHECK_DIR)/timing_$$session.txt \
	    VIEWS_TIMER_SETTINGS=$$settings \
	    /usr/bin/time -f "$$session %e s %M KB" -o $(VIEWS_CHECK_DIR)/timing_$$session.time \
	    $$timer -exit scripts/views_timing.tcl > $(VIEWS_CHECK_DIR)/timing_$$session.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -e '^error' -e '^Error' -e '^wrote' $(VIEWS_CHECK_TIMING:.txt=.log); \
	cat $(VIEWS_CHECK_TIMING:.txt=.time); \
	exit $$status

views-check: views-check-timing
	@$(MAKE) --no-print-directory views-check-spef || status=1; \
	python3 scripts/views_check.py $(call views_check_args,$(VIEWS)/$(TOP)_slow.lib,$(VIEWS)/$(TOP).lef) \
	  --report $(VIEWS_CHECK_DIR)/report.txt --arcs $(VIEWS_CHECK_DIR)/arcs.txt || status=1; \
	exit $${status:-0}

# the check must reject each bad input with exit 1 and its own message, which the committed
# views must not give; the layout's timing is measured once and taken by every run. The hold
# cases move one FF hold arc to just beyond the optimistic bound that the committed run measured
# for it (must fail), by as much to the pessimistic side (must pass), and to just beyond the
# pessimistic margin (must fail).
VIEWS_CASE_ARC := FF hold egr_tready rise core_clk
views-check-cases:
	@mkdir -p $(VIEWS_CHECK_DIR)/cases
	@(for file in $(VIEWS_CHECK_TIMING); do test -s $$file || exit 1; done) \
	  || $(MAKE) --no-print-directory views-check-timing
	sed -f tests/cases/views_check_arc_moved.sed $(VIEWS)/$(TOP)_slow.lib > $(VIEWS_CHECK_DIR)/cases/arc_moved_slow.lib
	sed -f tests/cases/views_check_pin_renamed.sed $(VIEWS)/$(TOP).lef > $(VIEWS_CHECK_DIR)/cases/pin_renamed.lef
	sed -f tests/cases/spef_compare_cap_raised.sed $(VIEWS_CHECK_WRITER_SPEF) > $(VIEWS_CHECK_DIR)/cases/cap_raised.spef
	@failed=0; \
	python3 scripts/views_check.py $(call views_check_args,$(VIEWS)/$(TOP)_slow.lib,$(VIEWS)/$(TOP).lef) \
	  --report $(VIEWS_CHECK_DIR)/cases/committed.txt --arcs $(VIEWS_CHECK_DIR)/cases/committed_arcs.txt \
	  > $(VIEWS_CHECK_DIR)/cases/committed.log 2>&1; \
	committed=$$?; echo "committed views: exit $$committed"; \
	if grep -q -e ': egr_tready setup rise core_clk:' -e 'cfg_req of the netlist is no pin' \
	  -e ': egr_tready hold rise core_clk:' $(VIEWS_CHECK_DIR)/cases/committed.log; then \
	  echo "committed views give a case's message"; failed=1; fi; \
	python3 scripts/views_check.py \
	  $(call views_check_args,$(VIEWS_CHECK_DIR)/cases/arc_moved_slow.lib,$(VIEWS)/$(TOP).lef) \
	  --report $(VIEWS_CHECK_DIR)/cases/arc_moved.txt > $(VIEWS_CHECK_DIR)/cases/arc_moved.log 2>&1; \
	status=$$?; echo "views_check_arc_moved: exit $$status"; \
	grep '^beyond: SS .*: egr_tready setup rise core_clk:' $(VIEWS_CHECK_DIR)/cases/arc_moved.log \
	  && [ $$status -eq 1 ] || failed=1; \
	python3 scripts/views_check.py \
	  $(call views_check_args,$(VIEWS)/$(TOP)_slow.lib,$(VIEWS_CHECK_DIR)/cases/pin_renamed.lef) \
	  --report $(VIEWS_CHECK_DIR)/cases/pin_renamed.txt > $(VIEWS_CHECK_DIR)/cases/pin_renamed.log 2>&1; \
	status=$$?; echo "views_check_pin_renamed: exit $$status"; \
	grep -e 'port cfg_req of the netlist is no pin of the abstract' \
	  -e 'pin of the abstract cfg_request is no port of the netlist' $(VIEWS_CHECK_DIR)/cases/pin_renamed.log \
	  | grep -c . | grep -qx 2 && [ $$status -eq 1 ] || failed=1; \
	grep '^error: .*cfg_req' $(VIEWS_CHECK_DIR)/cases/pin_renamed.log; \
	set -- $$(awk -v arc="$(VIEWS_CASE_ARC)" '$$1 " " $$4 " " $$5 " " $$6 " " $$7 == arc { \
	    d = $$11; a = $$14; move = -a - d - 0.05; if (n == 0 || move > best) { best = move; up = a + 0.05 - d }; \
	    far = $$15 + 0.05 - d; if (n == 0 || far < beyond) beyond = far; n++ } \
	  END { if (n == 2) printf "%.4f %.4f %.4f\n", best, up, beyond }' $(VIEWS_CHECK_DIR)/cases/committed_arcs.txt); \
	if [ $$# -ne 3 ]; then echo "the committed run has not the two points of $(VIEWS_CASE_ARC)"; failed=1; \
	else \
	  echo "hold cases: $(VIEWS_CASE_ARC) moved by $$1 ps (optimistic), $$2 ps (pessimistic) and $$3 ps (beyond the margin)"; \
	  for move in optimistic:$$1 pessimistic:$$2 margin:$$3; do \
	    python3 tests/cases/views_check_hold_shift.py $(VIEWS)/$(TOP)_fast.lib egr_tready core_clk rise $${move#*:} \
	      > $(VIEWS_CHECK_DIR)/cases/hold_$${move%%:*}_fast.lib || failed=1; \
	    python3 scripts/views_check.py $(subst --fast $(VIEWS)/$(TOP)_fast.lib,--fast $(VIEWS_CHECK_DIR)/cases/hold_$${move%%:*}_fast.lib,$(call views_check_args,$(VIEWS)/$(TOP)_slow.lib,$(VIEWS)/$(TOP).lef)) \
	      --report $(VIEWS_CHECK_DIR)/cases/hold_$${move%%:*}.txt > $(VIEWS_CHECK_DIR)/cases/hold_$${move%%:*}.log 2>&1; \
	    status=$$?; echo "views_check_hold_$${move%%:*}: exit $$status"; \
	    grep '^beyond: FF .*: egr_tready hold rise core_clk:' $(VIEWS_CHECK_DIR)/cases/hold_$${move%%:*}.log; \
	    if [ $${move%%:*} = optimistic ]; then \
	      grep -q '^beyond: FF .*: egr_tready hold rise core_clk: optimistic' $(VIEWS_CHECK_DIR)/cases/hold_optimistic.log \
	        && [ $$status -eq 1 ] || failed=1; \
	    elif [ $${move%%:*} = margin ]; then \
	      grep -q '^beyond: FF .*: egr_tready hold rise core_clk: pessimistic' $(VIEWS_CHECK_DIR)/cases/hold_margin.log \
	        && [ $$status -eq 1 ] || failed=1; \
	    else \
	      ! grep -q ': egr_tready hold rise core_clk:' $(VIEWS_CHECK_DIR)/cases/hold_pessimistic.log \
	        && [ $$status -eq $$committed ] || failed=1; \
	    fi; \
	  done; \
	fi; \
	python3 scripts/spef_compare.py --label "raised capacitance" --reference $(VIEWS_CHECK_SS_SPEF) \
	  --candidate $(VIEWS_CHECK_DIR)/cases/cap_raised.spef --tolerance 1 --max-beyond 0 --max-median 1 \
	  > $(VIEWS_CHECK_DIR)/cases/cap_raised.log 2>&1; \
	status=$$?; echo "spef_compare_cap_raised: exit $$status"; \
	grep -e '^error: capacitance: 1 nets' $(VIEWS_CHECK_DIR)/cases/cap_raised.log && [ $$status -eq 1 ] || failed=1; \
	test $$failed -eq 0

# port arcs and clock tree paths of the built views against those of a release
VIEWS_BASE ?= 5c5864d
VIEWS_COMPARE_DIR := $(BUILD)/views_compare

.PHONY: views-compare

views-compare:
	@mkdir -p $(VIEWS_COMPARE_DIR)
	@for corner in slow fast; do \
	  git show $(VIEWS_BASE):views/$(GRADE)/$(TOP)_$$corner.lib > $(VIEWS_COMPARE_DIR)/base_$$corner.lib || exit 1; \
	  python3 scripts/views_compare.py $(VIEWS_COMPARE_DIR)/base_$$corner.lib $(BACKEND)/views/$(TOP)_$$corner.lib \
	    > $(VIEWS_COMPARE_DIR)/$$corner.txt || exit 1; \
	  echo "wrote $(VIEWS_COMPARE_DIR)/$$corner.txt"; \
	done

# a view that lost a pin's arcs must stop the comparison
.PHONY: views-compare-case

views-compare-case:
	@mkdir -p $(VIEWS_COMPARE_DIR)/cases
	sed -f tests/cases/liberty_pin_removed.sed $(VIEWS)/$(TOP)_slow.lib > $(VIEWS_COMPARE_DIR)/cases/pin_removed.lib
	@if cmp -s $(VIEWS)/$(TOP)_slow.lib $(VIEWS_COMPARE_DIR)/cases/pin_removed.lib; then \
	  echo "views-compare-case: the sed changes nothing"; exit 1; fi
	@python3 scripts/views_compare.py $(VIEWS)/$(TOP)_slow.lib $(VIEWS_COMPARE_DIR)/cases/pin_removed.lib \
	  > $(VIEWS_COMPARE_DIR)/cases/pin_removed.log 2>&1; \
	status=$$?; tail -n 2 $(VIEWS_COMPARE_DIR)/cases/pin_removed.log; \
	if [ $$status -eq 1 ] && grep -q 'do not time the same pins' $(VIEWS_COMPARE_DIR)/cases/pin_removed.log; then \
	  echo "caught: liberty_pin_removed"; else echo "missed: liberty_pin_removed (exit $$status)"; exit 1; fi
