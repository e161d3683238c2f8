# clock tree to hand-off views, one session of the place-and-route tool of tools/pnr.mk
# a stage, with its wall time and peak memory in BACKEND/STAGE.time
backend_stage = /usr/bin/time -f "$(1) %e s %M KB" -o $(BACKEND)/$(1)$(2).time \
  env BACKEND_DIR=$(BACKEND) LAYOUT_DIR=$(patsubst %/,%,$(dir $(LAYOUT_DB))) $(PNR) -exit flow/$(1).tcl > $(BACKEND)/$(1)$(2).log 2>&1 \
  || { grep -i -e error -e '^$(1):' $(BACKEND)/$(1)$(2).log | tail -20; exit 1; }
