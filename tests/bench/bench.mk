# TOP-LEVEL BENCH
# Each target builds the bench with Verilator from a copy of the RTL, which BENCH_PATCH can mutate.
BENCH_RECORDS_OUT ?= $(BUILD)/bench_records
BENCH_CARRY_OUT   ?= $(BUILD)/bench_carry
BENCH_COPY_OUT    ?= $(BUILD)/bench_copy
BENCH_PATCH       ?=
BENCH_RECORDS     ?= 3 4

# 6,000 clk_rx cycles below the carry into bit 36
BENCH_CARRY_RUN   ?= +test=time_carry +seed=13 +time_start=68719470736

BENCH_PATCH_OPTION = $(if $(BENCH_PATCH),--patch $(BENCH_PATCH))
BENCH_PERIOD       = $(if $(RX_PERIOD_PS),RX_PERIOD_PS=$(RX_PERIOD_PS))

.PHONY: bench-records bench-carry bench-copy

# Every run of design.json at each RECORDS_PER_CYCLE, all reported before the target fails.
bench-records:
	@status=0; \
	for records in $(BENCH_RECORDS); do \
	  echo "RECORDS_PER_CYCLE $$records"; \
	  $(BENCH_PERIOD) tests/bench/run.sh $(BENCH_RECORDS_OUT)/records_$$records --records $$records \
	    $(BENCH_PATCH_OPTION) || status=1; \
	done; \
	exit $$status

# The carry into timestamp bit 36, from a preset count.
bench-carry:
	$(BENCH_PERIOD) tests/bench/run.sh $(BENCH_CARRY_OUT) $(BENCH_PATCH_OPTION) \
	  --wrapper tests/bench/timestamp_preset_tb.sv timestamp_preset_tb --run "$(BENCH_CARRY_RUN)"

# Every run of design.json as built.
bench-copy:
	$(BENCH_PERIOD) tests/bench/run.sh $(BENCH_COPY_OUT) $(BENCH_PATCH_OPTION)
