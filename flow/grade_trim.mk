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


# PHY WINDOW STAGE
# The grade's last stage, after the input trim: it shares each PHY capture
# flop's window between setup and hold, judged as sign-off times it, one
# corner and mode a session. Sign-off reads its database.
ifneq ($(GRADE),)
.PHONY: phy-window
PHY_WINDOW_DB := $(BUILD)/phy_window/$(DESIGN).odb

phy-window: $(PHY_WINDOW_DB)

$(eval $(call inputs,$(PHY_WINDOW_DB),$(INPUT_TRIM_DB) $(SDC) flow/setup.tcl flow/grade_$(GRADE)/phy_window.tcl flow/grade_$(GRADE)/window_slacks.tcl flow/grade_$(GRADE)/window_judge.sh flow/grade_$(GRADE)/window_extract.tcl))
$(PHY_WINDOW_DB).inputs: $(INPUT_TRIM_DB)
$(PHY_WINDOW_DB): $(PHY_WINDOW_DB).inputs
	$(call stage,flow/grade_$(GRADE)/phy_window.tcl,phy_window)
	@grep "^PHY window" $(@D)/phy_window.log | grep -v "round\|change:" || true
endif
