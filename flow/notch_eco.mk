# NOTCH KEEP-OUT ECO
# A metal-only change on the final database: every supply shape and supply
# pin is cut back to 4 um from both notch edges. Cells and signal wiring stay
# as they are, so the stages up to final still rebuild release 1.0 exactly.
NOTCH_DB := $(BUILD)/notch_eco/$(DESIGN).odb

.PHONY: notch-eco

notch-eco: $(NOTCH_DB)

$(eval $(call inputs,$(NOTCH_DB),$(FINAL_DB) $(SDC) flow/setup.tcl flow/notch_eco.tcl))
$(NOTCH_DB).inputs: $(FINAL_DB)
$(NOTCH_DB): $(NOTCH_DB).inputs
	$(call stage,flow/notch_eco.tcl,notch_eco)
	@grep "^Notch \|^worst slack\|^tns" $(@D)/notch_eco.log || true
