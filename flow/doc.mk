# INTEGRATION TABLES
# The scan chain and clock tree tables of the integration notes are written
# from the final database and the clock check's log. Neither is a
# prerequisite, since the final database's rule would start the layout
# stages. A missing file stops the target instead.
CLOCK_LOG   ?= build/signoff_steps/clocks.log
SCAN_REPORT ?= $(BUILD)/place/scan_chains.rpt
RUN         ?=
DOC_WORK    ?= $(BUILD)/doc_tables
DOC_TABLES  := doc/generated

.PHONY: doc-tables

doc-tables:
	@test -n "$(RUN)" || { echo "RUN must name the run the tables come from, as in RUN=route-r8" >&2; false; }
	@for file in $(FINAL_DB) $(SCAN_REPORT) $(CLOCK_LOG); do \
	  test -f $$file || { echo "$$file is missing" >&2; exit 1; }; \
	done
	@mkdir -p $(DOC_WORK)
	@rm -f $(DOC_WORK)/scan_chains.txt
	@echo "$(OPENROAD) scripts/scan_chain_table.tcl > $(DOC_WORK)/scan_chain_table.log"
	@SCAN_DB=$(FINAL_DB) SCAN_REPORT=$(SCAN_REPORT) SCAN_TABLE=$(DOC_WORK)/scan_chains.txt \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/scan_chain_table.tcl \
	  > $(DOC_WORK)/scan_chain_table.log 2>&1 \
	  || { tail -25 $(DOC_WORK)/scan_chain_table.log; false; }
	@grep "^SCAN CHAIN TABLE PASS" $(DOC_WORK)/scan_chain_table.log \
	  || { tail -25 $(DOC_WORK)/scan_chain_table.log; false; }
	python3 scripts/integration_tables.py --run $(RUN) --chains $(DOC_WORK)/scan_chains.txt \
	  --clock-log $(CLOCK_LOG) --out $(DOC_TABLES)

# NOTCH TABLE
# Distances to the notch edges in the notch ECO's database. The database is
# tested as a plain file for the same reason as above, and the shapes are
# dumped by the views check's own script. NOTCH_TABLE_DB can name a later
# stage's database, and NOTCH_TABLE_OUT sends its table elsewhere.
NOTCH_DB        ?= $(BUILD)/notch_eco/$(DESIGN).odb
NOTCH_TABLE_DB  ?= $(NOTCH_DB)
NOTCH_TABLE_OUT ?= $(DOC_TABLES)/notch.rst

.PHONY: notch-table

notch-table:
	@test -n "$(RUN)" || { echo "RUN must name the run the table comes from, as in RUN=route-r8" >&2; false; }
	@test -f $(NOTCH_TABLE_DB) || { echo "$(NOTCH_TABLE_DB) is missing" >&2; false; }
	@mkdir -p $(DOC_WORK)
	@echo "$(OPENROAD) scripts/views_database.tcl > $(DOC_WORK)/notch_shapes.log"
	@VIEWS_DB=$(NOTCH_TABLE_DB) FACTS=$(DOC_WORK)/notch_shapes.txt $(OPENROAD) -no_init -exit scripts/views_database.tcl \
	  > $(DOC_WORK)/notch_shapes.log 2>&1 \
	  || { tail -20 $(DOC_WORK)/notch_shapes.log; false; }
	python3 scripts/notch_table.py --run $(RUN) --facts $(DOC_WORK)/notch_shapes.txt --out $(NOTCH_TABLE_OUT)

STEP_LOGS     ?= build/signoff_steps

# THE 1.107 GHZ BLOCK AGAINST THE 56G GRADE
# From the release runs of both: each sign-off report and the clock and cell
# checks of a make signoff (STEP_LOGS), or files named in their place.
GRADE_COMPARE ?= runs/14_grade_compare.rst
BEFORE_RUN    ?=
AFTER_RUN     ?=
BEFORE_REPORT ?= build/signoff/ripple_lm/report.json
AFTER_REPORT  ?= build/signoff/ripple_lm_56g/report.json
BEFORE_CLOCKS ?= $(STEP_LOGS)/clocks.log
BEFORE_CELLS  ?= $(STEP_LOGS)/cells.log
AFTER_CLOCKS  ?= $(STEP_LOGS)/g56_clocks.log
AFTER_CELLS   ?= $(STEP_LOGS)/g56_cells.log

.PHONY: grade-compare

grade-compare:
	@test -n "$(BEFORE_RUN)" -a -n "$(AFTER_RUN)" || { echo "BEFORE_RUN and AFTER_RUN must name the runs" >&2; false; }
	python3 scripts/release_compare.py --power $(if $(ANY_VERDICT),--any-verdict) \
	  --before-run "$(BEFORE_RUN), release 1.4" --before-report $(BEFORE_REPORT) \
	  --before-clocks $(BEFORE_CLOCKS) --before-cells $(BEFORE_CELLS) \
	  --after-run "$(AFTER_RUN), release 2.1 (56G grade)" --after-report $(AFTER_REPORT) \
	  --after-clocks $(AFTER_CLOCKS) --after-cells $(AFTER_CELLS) --out $(GRADE_COMPARE)
