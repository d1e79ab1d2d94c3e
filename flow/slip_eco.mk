# SLIP ECO
# Release 1.2 changes the check units so that a slip from the last compare
# before a map write that moves the unit is dropped. The RTL, model and bench
# stay as release 1.1 has them. eco/slip/ holds the change as patches, which
# are applied to a copy under $(SLIP_DIR)/src, and the copy is synthesized by
# its own copy of the synthesis script. The ECO stage then carries the changed
# logic into the notch ECO's database.
SLIP_DIR      := $(BUILD)/slip
SLIP_SRC      := $(SLIP_DIR)/src
SLIP_PATCHES  := eco/slip/rtl.patch eco/slip/bench.patch
SLIP_STAMP    := $(SLIP_DIR)/src.applied
SLIP_DESIGN   := $(SLIP_DIR)/design.json
SLIP_NETLIST  := $(SLIP_SRC)/build/$(DESIGN)/synth/$(DESIGN).v
SLIP_DB       := $(BUILD)/slip_eco/$(DESIGN).odb
SLIP_COPIED   := design.json rtl model tb macros tests/bench flow/setup.tcl flow/synth.tcl flow/cell_report.tcl

.PHONY: slip-src slip-synth slip-eco

slip-src: $(SLIP_DESIGN)
slip-synth: $(SLIP_NETLIST)
slip-eco: $(SLIP_DB)

# PATCHED COPY
$(eval $(call inputs,$(SLIP_STAMP),$(SLIP_PATCHES) $(shell find $(SLIP_COPIED) -type f | sort)))
$(SLIP_STAMP): $(SLIP_STAMP).inputs
	rm -rf $(SLIP_SRC).new
	mkdir -p $(SLIP_SRC).new/flow $(SLIP_SRC).new/tests
	cp -r design.json rtl model tb macros $(SLIP_SRC).new/
	cp -r tests/bench $(SLIP_SRC).new/tests/
	cp flow/setup.tcl flow/synth.tcl flow/cell_report.tcl $(SLIP_SRC).new/flow/
	for patch in $(SLIP_PATCHES); do patch -s -p1 -d $(SLIP_SRC).new < $$patch || exit 1; done
	rm -rf $(SLIP_SRC)
	mv $(SLIP_SRC).new $(SLIP_SRC)
	touch $@

# The copy's design.json names files inside the copy. Sign-off runs from the
# project's root, so its copy of design.json names them from there.
$(SLIP_DESIGN): $(SLIP_STAMP)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(SLIP_SRC)/design.json $(SLIP_SRC) $@

# PATCHED SYNTHESIS
$(SLIP_NETLIST): $(SLIP_STAMP)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/synth.log -c $(SLIP_SRC)/flow/synth.tcl
	@cat $(@D)/reports/cells.txt

# ECO STAGE
# The patch script compares the two netlists and writes the cells and
# connections to change. The stage applies them to the notch ECO's database,
# places the new cells with every other cell locked, and routes the changed
# nets.
SLIP_PLAN    := $(BUILD)/slip_eco/patch.tcl
SLIP_LIBERTY := $(foreach vt,LVT RVT SLVT,"$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*") \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

$(eval $(call inputs,$(SLIP_PLAN),$(SLIP_NETLIST) $(NOTCH_DB) scripts/slip_patch.py scripts/write_verilog_db.tcl))
$(SLIP_PLAN).inputs: $(SLIP_NETLIST) $(NOTCH_DB)
$(SLIP_PLAN): $(SLIP_PLAN).inputs
	@mkdir -p $(@D)
	STAGE_DB=$(NOTCH_DB) VERILOG_OUT=$(@D)/notch_eco.v $(OPENROAD) -no_init -exit scripts/write_verilog_db.tcl \
	  > $(@D)/notch_eco_netlist.log 2>&1 || { tail -20 $(@D)/notch_eco_netlist.log; false; }
	NETLIST_IN=$(SLIP_NETLIST) VERILOG_OUT=$(@D)/patched.v $(OPENROAD) -no_init -exit scripts/write_verilog_db.tcl \
	  > $(@D)/patched_netlist.log 2>&1 || { tail -20 $(@D)/patched_netlist.log; false; }
	python3 scripts/slip_patch.py --old $(@D)/notch_eco.v --new $(@D)/patched.v --liberty $(SLIP_LIBERTY) \
	  --out $@ --report $(@D)/patch.rpt

$(eval $(call inputs,$(SLIP_DB),$(SLIP_PLAN) $(NOTCH_DB) $(SDC) flow/setup.tcl flow/slip_eco.tcl))
$(SLIP_DB).inputs: $(SLIP_PLAN) $(NOTCH_DB)
$(SLIP_DB): $(SLIP_DB).inputs
	$(call stage,flow/slip_eco.tcl,slip_eco)
	@grep "^Slip \|^worst slack\|^tns" $(@D)/slip_eco.log || true
