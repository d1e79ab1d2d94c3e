# GRADE RETIMING
# Failing endpoints of a routed database under the 56G grade's constraints,
# one OpenROAD session per mode and corner, then sorted by path class. The
# database and its SPEF are read as they stand and are no prerequisites,
# since their rules would start the layout stages.

# The root Makefile sets these, and the defaults let the fragment run alone
# under make -f.
DESIGN      ?= ripple_lm
BUILD       ?= build/$(DESIGN)
OPENROAD    ?= openroad

RUN            ?=
RETIME_DB      ?= $(BUILD)/notch_eco/$(DESIGN).odb
RETIME_SPEF    ?= $(BUILD)/notch_eco/$(DESIGN).spef
RETIME_WORK    ?= $(BUILD)/retime
RETIME_RST     ?= runs/13_grade_retime_table.rst
RETIME_MODES   := func shift capture
RETIME_CORNERS := SS FF

# Timing repeats at any thread count, so the sessions keep to 4 threads.
RETIME_THREADS ?= 4

RETIME_RTL     ?= rtl

# The grade reaches the constraints through the environment. An empty
# RETIME_GRADE times the database at release 1.x's own values.
RETIME_GRADE   ?= RX_PERIOD_PS=853 PHY_WINDOW_PS="28 189" CROSSING_BOUND_PS=850

.PHONY: retime

retime:
	@test -n "$(RUN)" || { echo "RUN must name the run of the database, as in RUN=route-r16" >&2; false; }
	@for file in $(RETIME_DB) $(RETIME_SPEF); do \
	  test -f $$file || { echo "$$file is missing" >&2; exit 1; }; \
	done
	@mkdir -p $(RETIME_WORK)
	@for mode in $(RETIME_MODES); do \
	  for corner in $(RETIME_CORNERS); do \
	    log=$(RETIME_WORK)/retime_$${mode}_$$corner.log; \
	    echo "$(OPENROAD) scripts/retime.tcl ($$mode $$corner) > $$log"; \
	    env -u RX_PERIOD_PS -u PHY_WINDOW_PS -u CROSSING_BOUND_PS $(RETIME_GRADE) \
	      DB=$(RETIME_DB) SPEF=$(RETIME_SPEF) MODE=$$mode CORNER=$$corner RTL=$(RETIME_RTL) \
	      OUT=$(RETIME_WORK)/endpoints_$${mode}_$$corner.txt PATHS=$(RETIME_WORK)/paths_$${mode}_$$corner.txt \
	      THREADS=$(RETIME_THREADS) $(OPENROAD) -no_init -threads $(RETIME_THREADS) -exit scripts/retime.tcl \
	      > $$log 2>&1 || { tail -25 $$log; exit 1; }; \
	    grep "^RETIME PASS" $$log || { tail -25 $$log; exit 1; }; \
	  done; \
	done
	python3 scripts/retime_classes.py --work $(RETIME_WORK) --run "$(RUN)" --rtl $(RETIME_RTL) --rst $(RETIME_RST)
