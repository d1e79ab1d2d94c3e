# FLOORPLAN, SCAN SWAP, POWER GRID AND PLACEMENT
# Each stage reads the database of the one before and writes its own under
# $(BUILD)/STAGE. Its log lands beside the database.
FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN).odb
SCAN_DB      := $(BUILD)/scan/$(DESIGN).odb
PDN_DB       := $(BUILD)/pdn/$(DESIGN).odb
PLACE_DB     := $(BUILD)/place/$(DESIGN).odb

.PHONY: floorplan place check-floorplan scan-shift

floorplan: $(PDN_DB)
place: $(PLACE_DB)

define stage
	@mkdir -p $(@D)
	@echo "$(OPENROAD) $(1) > $(@D)/$(2).log"
	@$(OPENROAD) -no_init -threads $(THREADS) -exit $(1) > $(@D)/$(2).log 2>&1 \
	  || { tail -20 $(@D)/$(2).log; false; }
endef

$(eval $(call inputs,$(FLOORPLAN_DB),$(NETLIST) flow/setup.tcl flow/floorplan.tcl flow/pin_order.cfg $(call grade_file,floorplan)))
$(FLOORPLAN_DB).inputs: $(NETLIST)
$(FLOORPLAN_DB): $(FLOORPLAN_DB).inputs
	$(call stage,flow/floorplan.tcl,floorplan)

$(eval $(call inputs,$(SCAN_DB),$(FLOORPLAN_DB) $(NETLIST) flow/setup.tcl flow/scan_swap.tcl $(call grade_file,scan_swap)))
$(SCAN_DB).inputs: $(FLOORPLAN_DB)
$(SCAN_DB): $(SCAN_DB).inputs
	$(call stage,flow/scan_swap.tcl,scan_swap)

$(eval $(call inputs,$(PDN_DB),$(SCAN_DB) flow/setup.tcl flow/pdn.tcl $(call grade_file,pdn)))
$(PDN_DB).inputs: $(SCAN_DB)
$(PDN_DB): $(PDN_DB).inputs
	$(call stage,flow/pdn.tcl,pdn)

$(eval $(call inputs,$(PLACE_DB),$(PDN_DB) $(SDC) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl \
  scripts/placement_picture.py $(call grade_file,place)))
$(PLACE_DB).inputs: $(PDN_DB)
$(PLACE_DB): $(PLACE_DB).inputs
	$(call stage,flow/place.tcl,place)
	@grep "^Slack \|^worst slack\|^tns" $(@D)/place.log || true

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(PLACE_DB)
	$(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# The shift simulation runs on the stitched netlist of the placed database.
SCAN_NETLIST := $(BUILD)/scan_shift/$(DESIGN).v

$(SCAN_NETLIST): $(PLACE_DB) tests/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	$(OPENROAD) -no_init -exit tests/scan_shift/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; false; }

scan-shift: $(SCAN_NETLIST)
	SCAN_SHIFT_DIR=$(BUILD)/scan_shift NETLIST=$(SCAN_NETLIST) SCAN_CHAIN_REPORT=$(BUILD)/place/scan_chains.rpt \
	  tests/scan_shift/run.sh

# POWER SOURCES
# signoff feeds each rail at the bump landing points on the M9 straps of the
# notch ECO's database. The committed file must match what that database gives.
POWER_SOURCES       ?= signoff/power_sources.toml
POWER_SOURCES_FRESH := $(BUILD)/power_sources/power_sources.toml
POWER_SOURCES_DB    ?= $(BUILD)/notch_eco/$(DESIGN).odb

.PHONY: power-sources check-power-sources

power-sources: $(POWER_SOURCES_DB)
	ODB=$(POWER_SOURCES_DB) OUT=$(POWER_SOURCES) $(OPENROAD) -no_init -exit scripts/power_sources.tcl

check-power-sources:
	@test -f $(POWER_SOURCES_DB) || { echo "$(POWER_SOURCES_DB) is missing" >&2; false; }
	@mkdir -p $(dir $(POWER_SOURCES_FRESH))
	@ODB=$(POWER_SOURCES_DB) OUT=$(POWER_SOURCES_FRESH) $(OPENROAD) -no_init -exit scripts/power_sources.tcl \
	  > $(dir $(POWER_SOURCES_FRESH))power_sources.log 2>&1 \
	  || { tail -20 $(dir $(POWER_SOURCES_FRESH))power_sources.log; false; }
	@diff -u $(POWER_SOURCES) $(POWER_SOURCES_FRESH) \
	  || { echo "$(POWER_SOURCES) differs from $(POWER_SOURCES_DB): run make power-sources" >&2; false; }
	@echo "$(POWER_SOURCES) matches $(POWER_SOURCES_DB)"
