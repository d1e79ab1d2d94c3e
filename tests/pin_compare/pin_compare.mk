# PIN COMPARISON CASES
# Spoiled copies of release 1.2's DEF, run before each comparison of the
# grade's pins.
.PHONY: pin-compare-cases

check-pin-table: pin-compare-cases

pin-compare-cases:
	tests/cases/pin_compare_bad_inputs.sh $(RELEASE_DEF) $(RELEASE_PINS) $(BUILD)/pin_compare_cases
