DESIGN   := ripple_lm
# A speed grade other than release 1.x's (GRADE=56g) builds in a folder of
# its own and is judged by its own configuration.
GRADE    ?=
BUILD    := build/$(DESIGN)$(if $(GRADE),_$(GRADE))
CONFIG   := signoff/$(DESIGN)$(if $(GRADE),_$(GRADE)).toml
# Results repeat exactly only at one thread count, so it is pinned here.
THREADS  ?= 8
# A grade builds beside release 1.x in a clean run, on the cores that its 8
# threads leave free, and repeats exactly only at this count.
ifneq ($(GRADE),)
override THREADS := 7
endif
export THREADS

YOSYS    ?= yosys
OPENROAD ?= openroad
SIGNOFF  ?= signoff

NETLIST  := $(BUILD)/synth/$(DESIGN).v
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC      := $(wildcard constraints/*.sdc constraints/*.tcl)

.DELETE_ON_ERROR:
.PHONY: all synth timing synth-early bench early ci signoff FORCE

all: synth

# INPUT HASHES
# $(call inputs,OUTPUT,FILES) keeps OUTPUT.inputs, a hash of the files' content
# and the tool versions, and rewrites it only when the hash changes. An output
# that depends on it is then redone when its inputs change, not their dates.
# The thread count joins them, since placement and routing repeat exactly
# only at one count.
TOOLS := $(shell $(YOSYS) -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null) threads $(THREADS)

# SPEED GRADE
# The grade's clk_rx period, PHY window and crossing bound are the mode
# variables of its configuration. The flow gets them in the environment,
# where the constraint files look for them, and they join every hash.
ifneq ($(GRADE),)
grade_var = $(shell python3 scripts/grade_vars.py $(CONFIG) $(1) || echo MISSING)
export RIPPLE_GRADE      := $(GRADE)
export RX_PERIOD_PS      := $(call grade_var,RX_PERIOD_PS)
export PHY_WINDOW_PS     := $(call grade_var,PHY_WINDOW_PS)
export CROSSING_BOUND_PS := $(call grade_var,CROSSING_BOUND_PS)
ifneq ($(findstring MISSING,$(RX_PERIOD_PS) $(PHY_WINDOW_PS) $(CROSSING_BOUND_PS)),)
$(error $(CONFIG) does not give RX_PERIOD_PS, PHY_WINDOW_PS and CROSSING_BOUND_PS alike in every mode)
endif
TOOLS += grade $(GRADE) $(RX_PERIOD_PS) $(PHY_WINDOW_PS) $(CROSSING_BOUND_PS)

# The layout checks of a later stage run on the grade's last database, the
# PHY window stage's.
CHECK_STAGE     := phy_window
INPUT_TRIM_FROM := trim

# The grade's grid stops at the notch strip by itself, so its M9 straps end
# elsewhere than the notch ECO's cut ones, and its bump landing points are
# its own.
POWER_SOURCES    := signoff/power_sources_56g.toml
POWER_SOURCES_DB := $(BUILD)/final/$(DESIGN).odb
endif

# A stage's own settings for the grade join its hash.
grade_file = $(if $(GRADE),$(wildcard flow/grade_$(GRADE)/$(1).tcl))

define inputs
$(1).inputs: FORCE
	@mkdir -p $$(@D)
	@{ echo "$(TOOLS)"; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# SYNTHESIS
# Synthesis reads only the file list of design.json, and $(RTL) names those
# files, so a change to the bench's settings there doesn't resynthesize.
SYNTH_INPUTS := $(RTL) flow/setup.tcl flow/synth.tcl flow/cell_report.tcl $(call grade_file,synth)
$(eval $(call inputs,$(NETLIST),$(SYNTH_INPUTS)))

synth: $(NETLIST)

$(NETLIST): $(NETLIST).inputs
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl
	@cat $(@D)/reports/cells.txt

# Worst paths of the netlist, with ideal clocks and no wires.
MODE   ?= func
CORNER ?= SS

timing: $(NETLIST)
	MODE=$(MODE) CORNER=$(CORNER) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/synth_timing.tcl \
	  > $(BUILD)/synth/timing_$(MODE)_$(CORNER).log 2>&1
	@grep -A8 "=== \|group clk_\|group path delay" $(BUILD)/synth/reports/timing_$(MODE)_$(CORNER).txt

synth-early: $(NETLIST)
	$(SIGNOFF) run $(CONFIG) --early $(NETLIST) --out $(BUILD)/signoff/synth-early

# LAYOUT
# The stage targets come from the layout fragment.
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
else
.PHONY: floorplan place cts route final
floorplan place cts route final:
	@echo "flow/layout.mk is missing, so there is no $@ stage" >&2
	@false
endif

# Clock tree, routing and the final views come from the back-end fragment.
ifneq ($(wildcard flow/backend.mk),)
include flow/backend.mk
include flow/notch_eco.mk
include flow/stage_checks.mk
include flow/grade.mk
include flow/grade_trim.mk
include flow/views.mk
include flow/picture.mk
include flow/doc.mk
include flow/phases.mk
include flow/retime.mk
endif

# Test targets that stand beside the flow
include $(sort $(wildcard tests/*/*.mk))

PLACED ?= $(BUILD)/place/$(DESIGN).odb

# SIGN-OFF
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

early: $(PLACED)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED)

ci:
	scripts/ci.sh

# Sign-off judges the 1.107 GHz block (the notch ECO's database) and the 56G
# grade, each with its own configuration. The grade builds beside it. Every
# check runs to the end, and the target fails if any of them failed.
signoff:
	$(MAKE) --no-print-directory -j 2 signoff-release signoff-grade
	scripts/signoff.sh

.PHONY: signoff-release signoff-grade
signoff-release: $(NOTCH_DB)

signoff-grade:
	$(MAKE) --no-print-directory GRADE=56g phy-window grade-design
