# Flat timing and the chip targets that sign-off does not measure

TOP_STAGE ?= 6_final
FLAT_DIR ?= $(BUILD)/flat
FLAT_THREADS ?= 3
FLAT_ESTIMATE ?= 0

.PHONY: flat-timing budget-table targets cell-kinds

# Time both levels flat, a session for each corner and mode. FLAT_ESTIMATE=1 leaves out the top's SPEF,
# so that the placed top (TOP_STAGE=3_place) can be timed, and marks every line of the summary as an estimate.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	OUT_DIR=$(FLAT_DIR) THREADS=$(FLAT_THREADS) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
	  TOP_NETLIST=$(BUILD)/jsu_top/$(TOP_STAGE).v \
	  TOP_SPEF=$(if $(filter 1,$(FLAT_ESTIMATE)),,$(BUILD)/jsu_top/$(TOP_STAGE).spef) \
	  PARTITION_NETLIST=$(BUILD)/jsu_sector/6_final.v PARTITION_SPEF=$(BUILD)/jsu_sector/6_final.spef \
	  $(FLAT_TIMER) scripts/flat_timing.tcl

# the partitions' budget set against flat timing, worst over the eight instances; fails on a margin below 0
budget-table:
	python3 scripts/budget_table.py $(FLAT_DIR)

# placed cells of both levels by kind, the pins that the hold buffers serve and the drivers behind the repair buffers
cell-kinds:
	python3 scripts/cell_kinds.py $(BUILD)/jsu_sector/6_final.def
	python3 scripts/cell_kinds.py $(BUILD)/jsu_top/$(TOP_STAGE).def

# die aspect, channels, SLVT share, IR drop split and pass-through latency
targets:
	python3 scripts/check_targets.py --top-def $(BUILD)/jsu_top/$(TOP_STAGE).def \
	  --partition-def $(BUILD)/jsu_sector/6_final.def --top-netlist $(BUILD)/jsu_top/$(TOP_STAGE).v \
	  --reports $(BUILD)/signoff
