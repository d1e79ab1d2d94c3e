# PHY WINDOW TRIM
# A stage of the grade's own after the final one: buffer flavours on the PHY
# lanes' paths change where a capture flop is a few picoseconds short, on the
# extracted layout, with every footprint and wire kept.
ifneq ($(GRADE),)
.PHONY: trim
TRIM_DB := $(BUILD)/trim/$(DESIGN).odb

trim: $(TRIM_DB)

$(eval $(call inputs,$(TRIM_DB),$(FINAL_DB) $(SDC) flow/setup.tcl flow/grade_$(GRADE)/trim.tcl flow/grade_$(GRADE)/eco.tcl))
$(TRIM_DB).inputs: $(FINAL_DB)
$(TRIM_DB): $(TRIM_DB).inputs
	$(call stage,flow/grade_$(GRADE)/trim.tcl,trim)
	@grep "^PHY window\|^PHY trim: [0-9]" $(@D)/trim.log || true
endif

