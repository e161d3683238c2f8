# place and route up to detailed placement; the stage scripts keep to OpenROAD's commands
PNR := laypnr
layout_stage = $(layout_env) /usr/bin/time -f "$(1) %e s %M KB" -o $(LAYOUT_OUT)/$(1).time \
  $(PNR) -exit flow/$(1).tcl > $(LAYOUT_OUT)/$(1).log 2>&1 \
  || { tail -30 $(LAYOUT_OUT)/$(1).log; exit 1; }

# timer settings of the views stage
VIEW_TIMER_SETTINGS := tools/views_timer.tcl

# the views' writer, whose timer the views check also runs on the port arcs, to measure its
# agreement with the sign-off timer
VIEW_WRITER := $(PNR)

# laypnr settings of a speed grade, sourced by each layout stage; g1125 has none
GRADE_HOOKS_g1250 := tools/pnr_g1250.tcl
export GRADE_HOOKS := $(GRADE_HOOKS_$(GRADE))
