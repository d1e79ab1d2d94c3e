# TEST-MODE INPUT TRIM
# Cells on the paths that the reset pins drive straight from the port in
# shift and capture are made faster where such a path is short of the
# asynchronous inputs' bound, on the final database with every footprint and
# wire kept. The grade runs it after its PHY window trim, on every path.
INPUT_TRIM_DB   := $(BUILD)/input_trim/$(DESIGN).odb
INPUT_TRIM_FROM ?= final

.PHONY: input-trim

input-trim: $(INPUT_TRIM_DB)

$(eval $(call inputs,$(INPUT_TRIM_DB),$(BUILD)/$(INPUT_TRIM_FROM)/$(DESIGN).odb $(SDC) flow/setup.tcl flow/input_trim.tcl $(call grade_file,input_trim)))
$(INPUT_TRIM_DB).inputs: $(BUILD)/$(INPUT_TRIM_FROM)/$(DESIGN).odb
$(INPUT_TRIM_DB): export INPUT_TRIM_FROM := $(INPUT_TRIM_FROM)
$(INPUT_TRIM_DB): $(INPUT_TRIM_DB).inputs
	$(call stage,flow/input_trim.tcl,input_trim)
	@grep "^Input trim" $(@D)/input_trim.log || true

# NOTCH KEEP-OUT ECO
# A metal-only change on the input trim's database: every supply shape and
# supply pin is cut back to 4 um from both notch edges, and supply vias whose
# cuts reach past their metal are taken out. Cells and signal wiring stay as
# they are.
NOTCH_DB := $(BUILD)/notch_eco/$(DESIGN).odb

.PHONY: notch-eco

notch-eco: $(NOTCH_DB)

$(eval $(call inputs,$(NOTCH_DB),$(INPUT_TRIM_DB) $(SDC) flow/setup.tcl flow/notch_eco.tcl))
$(NOTCH_DB).inputs: $(INPUT_TRIM_DB)
$(NOTCH_DB): $(NOTCH_DB).inputs
	$(call stage,flow/notch_eco.tcl,notch_eco)
	@grep "^Notch \|^worst slack\|^tns" $(@D)/notch_eco.log || true
