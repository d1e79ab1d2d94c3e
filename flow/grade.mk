# SPEED GRADES
# `make GRADE=56g TARGET` runs a target in the grade's own build folder, and
# `make 56g-TARGET` is short for it. The grade starts from release 1.2's
# patched copy of the RTL, made by the slip ECO's rules in that folder.
GRADES := 56g

$(addsuffix -%,$(GRADES)):
	$(MAKE) --no-print-directory GRADE=$(firstword $(subst -, ,$@)) $*

ifneq ($(GRADE),)
.PHONY: grade-design

# The grade's ECO opens with a capture session, which shares each PHY
# capture flop's window between setup and hold, before the shift session.
ECO_MODES := capture shift

# The design description of the patched copy, with clk_rx and every bench
# run at the grade's period.
GRADE_DESIGN := $(BUILD)/design.json

grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(SLIP_DESIGN) scripts/grade_design.py $(CONFIG)
	python3 scripts/grade_design.py --period-ps $(RX_PERIOD_PS) $(SLIP_DESIGN) $@
endif

# PINS AGAINST RELEASE 1.2
# The grade keeps release 1.2's die, rows, pins and pin order. Both views of
# the pins are compared, and the release's are read as they stand.
RELEASE_DEF  := build/$(DESIGN)/slip_eco/$(DESIGN).def
RELEASE_PINS := build/$(DESIGN)/slip_views/$(DESIGN)_pins.csv

.PHONY: check-pin-table

check-pin-table:
	python3 scripts/compare_pins.py --release-def $(RELEASE_DEF) --grade-def $(BUILD)/final/$(DESIGN).def \
	  --release-pins $(RELEASE_PINS) --grade-pins $(BUILD)/slip_views/$(DESIGN)_pins.csv

# OCC CHECK IN RTL
# At the grade's period, from the make that exports it.
.PHONY: occ-check

occ-check:
	OCC_CHECK_OUT=$(BUILD)/occ_check tests/occ_check/run.sh
