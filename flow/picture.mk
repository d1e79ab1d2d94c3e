# LAYOUT PICTURE
# The signed-off database (the notch ECO's, or the grade's trim stage) is
# read as it stands and never rebuilt here, so the picture can be drawn
# while the layout stages run.
# PICTURE_DB names another stage's database, and PICTURE_DIR can point
# elsewhere for a scratch copy.
KLAYOUT     ?= klayout
PICTURE_DB  ?= $(CHECK_DB)
PICTURE_DIR ?= $(patsubst %/,%,$(dir $(PICTURE_DB)))
PICTURE     := $(PICTURE_DIR)/$(DESIGN)_layout.png
PICTURE_BOXES := $(PICTURE_DIR)/$(DESIGN)_layout.boxes

.PHONY: layout-picture

layout-picture:
	@test -n "$(PICTURE_DB)" || { echo "PICTURE_DB is not set, so flow/stage_checks.mk is missing" >&2; false; }
	@test -f $(PICTURE_DB) || { echo "$(PICTURE_DB) is missing" >&2; false; }
	@mkdir -p $(PICTURE_DIR)
	@rm -f $(PICTURE) $(PICTURE_BOXES)
	@echo "$(OPENROAD) scripts/layout_boxes.tcl > $(PICTURE_DIR)/layout_boxes.log"
	@LAYOUT_DB=$(PICTURE_DB) LAYOUT_BOXES=$(PICTURE_BOXES) \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/layout_boxes.tcl > $(PICTURE_DIR)/layout_boxes.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/layout_boxes.log; false; }
	@grep -q "^Boxes written" $(PICTURE_DIR)/layout_boxes.log \
	  || { tail -20 $(PICTURE_DIR)/layout_boxes.log; false; }
	@grep "^Layout boxes\|wire segments$$" $(PICTURE_DIR)/layout_boxes.log
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd boxes=$(PICTURE_BOXES) -rd image=$(PICTURE)
	@test -s $(PICTURE) || { echo "$(PICTURE) was not written" >&2; false; }
	@echo "Picture written to $(PICTURE)"

# NOTCH CORNER
# The upper supply layers and the outline around the notch's inner corner,
# drawn from the GDS of a stage (NOTCH_STAGE, notch_eco or final).
NOTCH_STAGE   ?= notch_eco
NOTCH_PICTURE ?= $(BUILD)/$(NOTCH_STAGE)/$(DESIGN)_notch.png

.PHONY: notch-picture

notch-picture:
	@test -f $(BUILD)/$(NOTCH_STAGE)/$(DESIGN).gds || { echo "$(BUILD)/$(NOTCH_STAGE)/$(DESIGN).gds is missing" >&2; false; }
	@rm -f $(NOTCH_PICTURE)
	$(KLAYOUT) -zz -r scripts/notch_picture.py -rd gds=$(BUILD)/$(NOTCH_STAGE)/$(DESIGN).gds -rd image=$(NOTCH_PICTURE) \
	  -rd x0=92 -rd y0=80 -rd x1=124 -rd y1=112
	@test -s $(NOTCH_PICTURE) || { echo "$(NOTCH_PICTURE) was not written" >&2; false; }
