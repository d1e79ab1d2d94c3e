# HAND-OFF VIEWS
# Each view is written by flow/views.tcl in an OpenROAD session of its own,
# from the notch ECO's database and its SPEF. VIEWS_FROM and VIEWS_DIR can
# point elsewhere for a copy of that stage.
VIEWS_FROM ?= $(BUILD)/notch_eco
VIEWS_DIR  ?= $(BUILD)/views

# The final stage's files are plain prerequisites here. Their absolute names
# match no rule of the flow, so the views never rebuild the final stage, and
# a missing database stops make with "No rule to make target".
VIEWS_DB   := $(abspath $(VIEWS_FROM)/$(DESIGN).odb)
VIEWS_SPEF := $(abspath $(VIEWS_FROM)/$(DESIGN).spef)
VIEWS_GDS  := $(abspath $(VIEWS_FROM)/$(DESIGN).gds)
VIEWS_TCL  := flow/setup.tcl flow/views.tcl

VIEW_MODES    := func shift capture
VIEW_CORNERS  := SS TT FF
VIEW_LEF      := $(VIEWS_DIR)/$(DESIGN).lef
VIEW_DEF      := $(VIEWS_DIR)/$(DESIGN).def
VIEW_PINS     := $(VIEWS_DIR)/$(DESIGN)_pins.csv
VIEW_LIBERTY  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_SDC      := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_NETLIST  := $(VIEWS_DIR)/$(DESIGN).v
VIEW_SPEF     := $(VIEWS_DIR)/$(DESIGN).spef

.PHONY: views check-views check-views-cases

views: $(VIEW_LEF) $(VIEW_DEF) $(VIEW_PINS) $(VIEW_LIBERTY) $(VIEW_SDC) $(VIEW_NETLIST) $(VIEW_SPEF)

define view
	@mkdir -p $(@D)
	@echo "$(OPENROAD) flow/views.tcl ($(1)) > $(@D)/$(2).log"
	@$(1) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(@D) \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/views.tcl > $(@D)/$(2).log 2>&1 \
	  || { tail -20 $(@D)/$(2).log; false; }
endef

$(VIEW_LEF): $(VIEWS_DB) $(VIEWS_TCL)
	$(call view,VIEW=abstract,abstract)

$(VIEW_DEF): $(VIEWS_DB) $(VIEWS_TCL)
	$(call view,VIEW=def,def)

$(VIEW_NETLIST): $(VIEWS_DB) $(VIEWS_TCL)
	$(call view,VIEW=netlist,netlist)

# The budget of each pin is read from the func SDC view.
$(VIEW_PINS): $(VIEWS_DB) $(VIEWS_TCL) $(VIEWS_DIR)/$(DESIGN)_func.sdc
	$(call view,VIEW=pins PINS_SDC=$(VIEWS_DIR)/$(DESIGN)_func.sdc,pins)

# TIMING MODELS
# One model for each mode and corner, named DESIGN_MODE_CORNER. They read the
# constraints as well.
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_TCL) $(SDC)
	$(call view,VIEW=liberty VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)),liberty_$*)

# The corners of one mode run one after the other, even under -j.
define corner_order
$(VIEWS_DIR)/$(DESIGN)_$(1)_TT.lib: | $(VIEWS_DIR)/$(DESIGN)_$(1)_SS.lib
$(VIEWS_DIR)/$(DESIGN)_$(1)_FF.lib: | $(VIEWS_DIR)/$(DESIGN)_$(1)_TT.lib
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call corner_order,$(mode))))

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_TCL) $(SDC)
	$(call view,VIEW=sdc VIEW_MODE=$*,sdc_$*)

$(VIEW_SPEF): $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# CHECKS
# The database's pins, outline and cell boxes are dumped for the check, which
# also reads the GDS beside the database.
VIEWS_FACTS := $(VIEWS_DIR)/check/database.txt

$(VIEWS_FACTS): $(VIEWS_DB) scripts/views_database.tcl
	@mkdir -p $(@D)
	@echo "$(OPENROAD) scripts/views_database.tcl > $(@D)/database.log"
	@VIEWS_DB=$(VIEWS_DB) FACTS=$@ $(OPENROAD) -no_init -exit scripts/views_database.tcl > $(@D)/database.log 2>&1 \
	  || { tail -20 $(@D)/database.log; false; }

check-views: views $(VIEWS_FACTS)
	python3 scripts/check_views.py --rtl rtl/$(DESIGN).sv --views $(VIEWS_DIR) --database $(VIEWS_FACTS) \
	  --gds $(VIEWS_GDS) --pin-order flow/pin_order.cfg

# Each case spoils a copy of one view or fact and must make the check fail.
check-views-cases: views $(VIEWS_FACTS)
	tests/cases/views_bad_inputs.sh $(VIEWS_DIR) $(VIEWS_FACTS) $(VIEWS_GDS)
