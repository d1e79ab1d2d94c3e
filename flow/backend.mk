# CLOCK TREE, ROUTING AND FINAL VIEWS
# Each stage reads the database of the one before and writes its own under
# $(BUILD)/STAGE, with its log beside it. The stage macro and the input
# hashes come from the root Makefile and the layout fragment.
CTS_DB   := $(BUILD)/cts/$(DESIGN).odb
ROUTE_DB := $(BUILD)/route/$(DESIGN).odb
ECO_DB   := $(BUILD)/eco/$(DESIGN).odb
FINAL_DB := $(BUILD)/final/$(DESIGN).odb

.PHONY: cts route eco final

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)

$(eval $(call inputs,$(CTS_DB),$(PLACE_DB) $(SDC) flow/setup.tcl flow/clock_tools.tcl flow/cts.tcl flow/cts_test.tcl $(call grade_file,cts) $(call grade_file,cts_test)))
$(CTS_DB).inputs: $(PLACE_DB)
$(CTS_DB): $(CTS_DB).inputs
	$(call stage,flow/cts.tcl,cts)
	@cat $(@D)/clocks.rpt
	$(call test_stage,shift)
	@grep "^Before:\|^After:" $(@D)/cts_shift.log
	$(call test_stage,capture)

# The test modes' sessions run on the tree in turn, each with its own SDC.
define test_stage
	@echo "$(OPENROAD) flow/cts_test.tcl ($(1)) > $(@D)/cts_$(1).log"
	@TEST_MODE=$(1) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/cts_test.tcl > $(@D)/cts_$(1).log 2>&1 \
	  || { tail -20 $(@D)/cts_$(1).log; false; }
endef

$(eval $(call inputs,$(ROUTE_DB),$(CTS_DB) $(SDC) flow/setup.tcl flow/route.tcl $(call grade_file,route)))
$(ROUTE_DB).inputs: $(CTS_DB)
$(ROUTE_DB): $(ROUTE_DB).inputs
	$(call stage,flow/route.tcl,route)
	@grep "^Router violations" $(@D)/route.log || true

# ECO
# One session for each mode in ECO_MODES repairs hold and slew on the
# extracted layout, in turn, and the last one routes the block again.
# With no mode the routed database goes on as it is.
ECO_MODES ?= shift

$(eval $(call inputs,$(ECO_DB),$(ROUTE_DB) $(SDC) flow/setup.tcl flow/eco.tcl flow/backend.mk $(call grade_file,eco) \
  $(if $(GRADE),flow/grade.mk)))
$(ECO_DB).inputs: $(ROUTE_DB)
$(ECO_DB): $(ECO_DB).inputs
	@mkdir -p $(@D)
	@input=$(ROUTE_DB); index=0; \
	for mode in $(ECO_MODES); do \
	  index=$$((index + 1)); \
	  route=$$([ $$index -eq $(words $(ECO_MODES)) ] && echo 1 || echo 0); \
	  echo "$(OPENROAD) flow/eco.tcl ($$mode) > $(@D)/eco_$$mode.log"; \
	  ECO_MODE=$$mode ECO_INPUT=$$input ECO_OUTPUT=$(@D)/$$mode.odb ECO_ROUTE=$$route \
	    $(OPENROAD) -no_init -threads $(THREADS) -exit flow/eco.tcl > $(@D)/eco_$$mode.log 2>&1 \
	    || { tail -20 $(@D)/eco_$$mode.log; exit 1; }; \
	  grep "^ECO \|^Router violations" $(@D)/eco_$$mode.log; \
	  input=$(@D)/$$mode.odb; \
	done; \
	cp $$input $@

# The GDS comes from the same session as the final database.
$(eval $(call inputs,$(FINAL_DB),$(ECO_DB) $(SDC) flow/setup.tcl flow/final.tcl $(call grade_file,final)))
$(FINAL_DB).inputs: $(ECO_DB)
$(FINAL_DB): $(FINAL_DB).inputs
	$(call stage,flow/final.tcl,final)
	@grep "^worst slack\|^tns" $(@D)/final.log || true

# SCAN SHIFT ON THE FINAL NETLIST
FINAL_SCAN_NETLIST := $(BUILD)/scan_shift/$(DESIGN)_final.v

.PHONY: scan-shift-final

$(FINAL_SCAN_NETLIST): $(FINAL_DB) tests/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	STAGE=final $(OPENROAD) -no_init -exit tests/scan_shift/write_netlist.tcl > $(@D)/write_netlist_final.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist_final.log; false; }

scan-shift-final: $(FINAL_SCAN_NETLIST)
	NETLIST=$(FINAL_SCAN_NETLIST) tests/scan_shift/run.sh
