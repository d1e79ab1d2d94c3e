# CLOCK PHASES
# Rise and fall arrivals at the tree leaves and along the rx capture clock,
# one OpenROAD session per corner. The notch ECO database and its SPEF are
# read as they stand and are no prerequisites, since their rules would start
# the layout stages.

# The root Makefile sets these, and the defaults let the fragment run alone
# under make -f.
DESIGN      ?= ripple_lm
BUILD       ?= build/$(DESIGN)
OPENROAD    ?= openroad
THREADS     ?= 4

RUN         ?=
PHASES_DB   ?= $(BUILD)/notch_eco/$(DESIGN).odb
PHASES_SPEF ?= $(BUILD)/notch_eco/$(DESIGN).spef
PHASES_WORK ?= $(BUILD)/clock_phases
PHASES_RST  ?= doc/generated/clock_phases.rst
PHASES_CORNERS := SS FF

.PHONY: clock-phases

clock-phases:
	@test -n "$(RUN)" || { echo "RUN must name the run the tables come from, as in RUN=route-r11" >&2; false; }
	@for file in $(PHASES_DB) $(PHASES_SPEF); do \
	  test -f $$file || { echo "$$file is missing" >&2; exit 1; }; \
	done
	@mkdir -p $(PHASES_WORK)
	@for corner in $(PHASES_CORNERS); do \
	  log=$(PHASES_WORK)/clock_phases_$$corner.log; \
	  rm -f $(PHASES_WORK)/phases_$$corner.txt; \
	  echo "$(OPENROAD) scripts/clock_phases.tcl ($$corner) > $$log"; \
	  DB=$(PHASES_DB) SPEF=$(PHASES_SPEF) CORNER=$$corner OUT=$(PHASES_WORK)/phases_$$corner.txt \
	    $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/clock_phases.tcl > $$log 2>&1 \
	    || { tail -25 $$log; exit 1; }; \
	  grep "^CLOCK PHASES PASS" $$log || { tail -25 $$log; exit 1; }; \
	done
	python3 scripts/integration_tables.py --run $(RUN) \
	  --phases $(foreach corner,$(PHASES_CORNERS),$(PHASES_WORK)/phases_$(corner).txt) --phases-out $(PHASES_RST)
