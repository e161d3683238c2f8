BACKEND := $(BUILD)/backend
LAYOUT_DB := $(BUILD)/layout/$(PLACED_DB).odb
# the views stage times each port's output stage in both timers to correct the late tables
VIEW_STAGE_SCRIPTS := scripts/views_output_stage.tcl scripts/views_output_fix.py
BACKEND_SCRIPTS := flow/settings.tcl flow/stage.tcl $(CONSTRAINTS) $(GRADE_HOOKS)
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeram_256x128 fakeram7_64x28,$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the kit's memories have no layout and stay empty in the stream
GDS_EMPTY := fake.*

.PHONY: cts route finish extract gds views eco picture layout signoff-backend signoff-only-timing \
  signoff-only-layout signoff-only-decks

cts: $(BACKEND)/5_cts.odb
route: $(BACKEND)/6_routed.odb
finish: $(BACKEND)/final.def
gds: $(BACKEND)/final.gds
extract: $(BACKEND)/handoff.spef
views: $(BACKEND)/views/$(TOP).lef
eco: $(BACKEND)/7_eco.odb
picture: $(PICTURE)
layout: gds views

$(BACKEND)/5_cts.odb: $(LAYOUT_DB) flow/cts.tcl $(BACKEND_SCRIPTS)
	mkdir -p $(BACKEND)
	$(call backend_stage,cts)

$(BACKEND)/6_routed.odb: $(BACKEND)/5_cts.odb flow/route.tcl $(BACKEND_SCRIPTS)
	$(call backend_stage,route)

# the last violations are mended by the ECO stage on the routed database
$(BACKEND)/final.def: $(BACKEND)/7_eco.odb flow/finish.tcl $(BACKEND_SCRIPTS)
	FINISH_INPUT=7_eco $(call backend_stage,finish)

$(BACKEND)/final.gds: $(BACKEND)/final.def flow/gds.py
	/usr/bin/time -f "gds %e s %M KB" -o $(BACKEND)/gds.time \
	  klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ \
	  -rd technology=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd gds="$(GDS_CELLS)" -rd allow_empty='$(GDS_EMPTY)' > $(BACKEND)/gds.log 2>&1 \
	  || { tail -20 $(BACKEND)/gds.log; exit 1; }
	tail -1 $(BACKEND)/gds.log

# the hand-off extraction, made with OpenROAD's extractor as sign-off's is
$(BACKEND)/handoff.spef: $(BACKEND)/final.def flow/extract.tcl flow/settings.tcl
	/usr/bin/time -f "extract %e s %M KB" -o $(BACKEND)/extract.time \
	  env BACKEND_DIR=$(BACKEND) openroad -no_splash -exit flow/extract.tcl > $(BACKEND)/extract.log 2>&1 \
	  || { tail -20 $(BACKEND)/extract.log; exit 1; }
	grep '^extract:' $(BACKEND)/extract.log

# each corner and mode in a session of its own
$(BACKEND)/views/$(TOP).lef: $(BACKEND)/final.def $(BACKEND)/handoff.spef flow/views.tcl $(VIEW_STAGE_SCRIPTS) $(VIEW_TIMER_SETTINGS) $(BACKEND_SCRIPTS)
	VIEW_CORNER=slow VIEW_MODE=func VIEW_TIMER_SETTINGS=$(VIEW_TIMER_SETTINGS) $(call backend_stage,views,_slow_func)
	VIEW_CORNER=fast VIEW_MODE=func VIEW_TIMER_SETTINGS=$(VIEW_TIMER_SETTINGS) $(call backend_stage,views,_fast_func)
	VIEW_CORNER=slow VIEW_MODE=shift VIEW_TIMER_SETTINGS=$(VIEW_TIMER_SETTINGS) $(call backend_stage,views,_slow_shift)

# last violations on the routed design
$(BACKEND)/7_eco.odb: $(BACKEND)/6_routed.odb flow/eco.tcl $(BACKEND_SCRIPTS)
	$(call backend_stage,eco)

# sign-off of the layout between runs, each group in a folder of its own
signoff-backend:
	$(SIGNOFF) run $(CONFIG) --only timing,layout,decks --out $(BUILD)/signoff/backend

signoff-only-timing:
	$(SIGNOFF) run $(CONFIG) --only timing --out $(BUILD)/signoff/backend_timing

signoff-only-layout:
	$(SIGNOFF) run $(CONFIG) --only layout --out $(BUILD)/signoff/backend_layout

signoff-only-decks:
	$(SIGNOFF) run $(CONFIG) --only decks --out $(BUILD)/signoff/backend_decks

# picture of the final routed layout for the README, with the memories outlined
$(PICTURE): $(BACKEND)/final.def flow/picture.tcl flow/settings.tcl
	env BACKEND_DIR=$(BACKEND) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BACKEND)/picture.log 2>&1 \
	  || { tail -20 $(BACKEND)/picture.log; exit 1; }
	grep '^picture:' $(BACKEND)/picture.log
	magick $(BACKEND)/layout.png -fill none -stroke white -strokewidth 2 -draw "$$(cat $(BACKEND)/layout_macros.mvg)" \
	  -colors 32 $@
