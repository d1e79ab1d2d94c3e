# HAND-OFF VIEWS
# Each view is written by flow/views.tcl in an OpenROAD session of its own,
# from the final database and its SPEF. VIEWS_FROM and VIEWS_DIR can point
# elsewhere for a copy of the final stage.
VIEWS_FROM ?= $(BUILD)/final
VIEWS_DIR  ?= $(BUILD)/views

VIEWS_DB   := $(VIEWS_FROM)/$(DESIGN).odb
VIEWS_SPEF := $(VIEWS_FROM)/$(DESIGN).spef
VIEWS_TCL  := flow/setup.tcl flow/views.tcl

VIEW_LEF      := $(VIEWS_DIR)/$(DESIGN).lef
VIEW_LIBERTY  := $(foreach corner,SS TT FF,$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SDC      := $(foreach mode,func shift capture,$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_NETLIST  := $(VIEWS_DIR)/$(DESIGN).v
VIEW_SPEF     := $(VIEWS_DIR)/$(DESIGN).spef

.PHONY: views check-views

views: $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_SDC) $(VIEW_NETLIST) $(VIEW_SPEF)

define view
	@mkdir -p $(@D)
	@echo "$(OPENROAD) flow/views.tcl ($(1)) > $(@D)/$(2).log"
	@$(1) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(@D) \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/views.tcl > $(@D)/$(2).log 2>&1 \
	  || { tail -20 $(@D)/$(2).log; false; }
endef

$(VIEW_LEF): $(VIEWS_DB) $(VIEWS_TCL)
	$(call view,VIEW=abstract,abstract)

$(VIEW_NETLIST): $(VIEWS_DB) $(VIEWS_TCL)
	$(call view,VIEW=netlist,netlist)

# The timing models and the SDC read the constraints as well.
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_TCL) $(SDC)
	$(call view,VIEW=liberty VIEW_CORNER=$*,liberty_$*)

# The corners run one after the other, even under -j.
$(VIEWS_DIR)/$(DESIGN)_TT.lib: | $(VIEWS_DIR)/$(DESIGN)_SS.lib
$(VIEWS_DIR)/$(DESIGN)_FF.lib: | $(VIEWS_DIR)/$(DESIGN)_TT.lib

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_TCL) $(SDC)
	$(call view,VIEW=sdc VIEW_MODE=$*,sdc_$*)

# The final stage writes the SPEF with its database, and that one SPEF
# serves every corner.
$(VIEWS_SPEF): $(VIEWS_DB)

$(VIEW_SPEF): $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@

check-views: views
	python3 scripts/check_views.py --rtl rtl/$(DESIGN).sv --views $(VIEWS_DIR)
