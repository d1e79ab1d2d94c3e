# OCC CHECK ON THE HAND-OFF NETLIST
# The netlist and the SDF of each corner are written from the notch ECO database
# into OCC_GATE_DIR, and tests/occ_gate/run.sh simulates the clock
# controllers cut out of that netlist at SS and FF.
OCC_GATE_DIR     ?= $(BUILD)/occ_gate
OCC_GATE_CORNERS := SS FF

# The database and its SPEF are named by their absolute paths, which no rule
# of the flow makes, so this check takes that stage as it stands and
# never starts a layout stage. OCC_GATE_DB can name another stage's database,
# and its SPEF is then taken from beside it.
OCC_GATE_DB   ?= $(abspath $(NOTCH_DB))
OCC_GATE_SPEF := $(OCC_GATE_DB:.odb=.spef)

OCC_GATE_NETLIST := $(OCC_GATE_DIR)/$(DESIGN).v
OCC_GATE_SDF     := $(foreach corner,$(OCC_GATE_CORNERS),$(OCC_GATE_DIR)/$(DESIGN)_$(corner).sdf)
OCC_GATE_TCL     := flow/setup.tcl tests/occ_gate/write_views.tcl

.PHONY: occ-check-final

define occ_gate_view
	@mkdir -p $(@D)
	@echo "$(OPENROAD) tests/occ_gate/write_views.tcl ($(2)) > $(@D)/$(2).log"
	@$(1) OCC_GATE_DB=$(OCC_GATE_DB) OCC_GATE_SPEF=$(OCC_GATE_SPEF) OCC_GATE_DIR=$(@D) \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit tests/occ_gate/write_views.tcl > $(@D)/$(2).log 2>&1 \
	  || { tail -20 $(@D)/$(2).log; false; }
endef

$(OCC_GATE_NETLIST): $(OCC_GATE_DB) $(OCC_GATE_TCL)
	$(call occ_gate_view,,netlist)

$(OCC_GATE_DIR)/$(DESIGN)_%.sdf: $(OCC_GATE_DB) $(OCC_GATE_SPEF) $(OCC_GATE_TCL) $(SDC)
	$(call occ_gate_view,CORNER=$*,sdf_$*)

# The corners run one after the other, even under -j.
$(OCC_GATE_DIR)/$(DESIGN)_FF.sdf: | $(OCC_GATE_DIR)/$(DESIGN)_SS.sdf

occ-check-final: $(OCC_GATE_NETLIST) $(OCC_GATE_SDF)
	$(if $(RX_PERIOD_PS),RX_PERIOD_PS=$(RX_PERIOD_PS)) OCC_GATE_DIR=$(OCC_GATE_DIR) CORNERS="$(OCC_GATE_CORNERS)" \
	  tests/occ_gate/run.sh
