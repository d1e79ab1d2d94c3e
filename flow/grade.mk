# SPEED GRADES
# `make GRADE=56g TARGET` runs a target in the grade's own build folder, and
# `make 56g-TARGET` is short for it.
GRADES := 56g

$(addsuffix -%,$(GRADES)):
	$(MAKE) --no-print-directory GRADE=$(firstword $(subst -, ,$@)) $*

ifneq ($(GRADE),)
.PHONY: grade-design

# The grade's ECO opens with a capture session, which shares each PHY
# capture flop's window between setup and hold, before the shift session.
ECO_MODES := capture shift

# The design description with clk_rx and every bench run at the grade's
# period.
GRADE_DESIGN := $(BUILD)/design.json

grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): design.json scripts/grade_design.py $(CONFIG)
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --period-ps $(RX_PERIOD_PS) design.json $@
endif

# PINS AGAINST THE 1.107 GHZ BLOCK
# The grade keeps the die, rows, pins and pin order of the 1.107 GHz block.
# Both views of the pins are compared, and the block's are read as they
# stand.
RELEASE_DEF  := build/$(DESIGN)/notch_eco/$(DESIGN).def
RELEASE_PINS := build/$(DESIGN)/views/$(DESIGN)_pins.csv

.PHONY: check-pin-table

check-pin-table:
	python3 scripts/compare_pins.py --release-def $(RELEASE_DEF) --grade-def $(BUILD)/final/$(DESIGN).def \
	  --release-pins $(RELEASE_PINS) --grade-pins $(BUILD)/stage_views/$(DESIGN)_pins.csv

# OCC CHECK IN RTL
# At the grade's period, from the make that exports it.
.PHONY: occ-check

occ-check:
	OCC_CHECK_OUT=$(BUILD)/occ_check tests/occ_check/run.sh
