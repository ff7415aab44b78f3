# rosarno-jsu build

BUILD ?= build
LEVELS = jsu_sector jsu_top
PARTITION = jsu_sector
SIGNOFF = signoff

RTL_FILES_jsu_sector ?= $(shell python3 scripts/design_files.py designs/jsu_sector.json)
RTL_FILES_jsu_top ?= $(shell python3 scripts/design_files.py designs/jsu_top.json)
CONSTRAINTS_jsu_sector = constraints/jsu_sector.func.sdc constraints/jsu_sector.budget.sdc constraints/jsu_sector.drive.sdc
CONSTRAINTS_jsu_top = constraints/jsu_top.func.sdc constraints/jsu_top.ports.sdc constraints/jsu_top.drive.sdc

.SECONDEXPANSION:
.DELETE_ON_ERROR:
include tools/tools.mk

FLOW_COMMON = flow/setup.tcl flow/libraries.tcl flow/$$*/settings.tcl $$(CONSTRAINTS_$$*)

.PHONY: synth floorplan place equiv views early loop check ci ci-steps ci-function signoff cases model-test bench clean

# levels
synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/synth.v)
floorplan: $(BUILD)/$(PARTITION)/2_floorplan.odb
place: $(BUILD)/$(PARTITION)/3_place.odb
equiv: $(BUILD)/$(PARTITION)/equiv/result.txt
synth-%: $(BUILD)/%/synth/synth.v ;
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
place-%: $(BUILD)/%/3_place.odb ;

# floorplan, scan swap, taps, grid and pins
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/synth/synth.v flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/%/floorplan.tcl $(FLOW_COMMON)
	@echo "floorplan: $*"
	BLOCK=$* NETLIST=$< OUT_DIR=$(@D) SDC_FILE=constraints/$*.func.sdc SDC_SCAN_FREE=1 \
	  $(LAYOUT) flow/floorplan.tcl > $(@D)/2_floorplan.log 2>&1 || (tail -20 $(@D)/2_floorplan.log; exit 1)
	@grep "^floorplan:" $(@D)/2_floorplan.log
	@! grep -E "$(UNMATCHED)" $(@D)/2_floorplan.log || (echo "floorplan: a constraint matches nothing"; rm $@; exit 1)

# placement, scan stitching and design repair
$(BUILD)/%/3_place.odb: $(BUILD)/%/2_floorplan.odb flow/place.tcl flow/port_buffers.tcl flow/scan.tcl flow/checks.tcl $(FLOW_COMMON)
	@echo "place: $*"
	BLOCK=$* FROM_DB=$< OUT_DIR=$(@D) SDC_FILE=constraints/$*.func.sdc SDC_SCAN_FREE=1 \
	  $(LAYOUT) flow/place.tcl > $(@D)/3_place.log 2>&1 || (tail -20 $(@D)/3_place.log; exit 1)
	@grep -E "^(place|scan|check):" $(@D)/3_place.log
	@! grep -E "$(UNMATCHED)" $(@D)/3_place.log || (echo "place: a constraint matches nothing"; rm $@; exit 1)
	DEF=$(@D)/3_place.def IMAGE=$(@D)/3_place.png $(DRAW) flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || (tail -20 $(@D)/picture.log; exit 1)

# Liberty views and abstract of the partition, a session a corner, from constraints without drivers.
# They come from the routed partition with its SPEF, or from its placement where VIEW_FROM is placed, as in CI.
VIEW_CORNERS = SS TT FF
VIEW_FROM ?= routed
ifeq ($(VIEW_FROM),placed)
VIEW_DB = $(BUILD)/$(PARTITION)/3_place.odb
VIEW_ENV =
else
VIEW_DB = $(BUILD)/$(PARTITION)/6_final.odb
VIEW_ENV = SPEF=$(BUILD)/$(PARTITION)/6_final.spef
endif
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(PARTITION)/views/$(PARTITION)_$(corner).lib)

$(BUILD)/$(PARTITION)/views/$(PARTITION)_%.lib: $(VIEW_DB) flow/views.tcl
	@mkdir -p $(@D)
	BLOCK=$(PARTITION) FROM_DB=$< $(VIEW_ENV) OUT_DIR=$(@D) CORNER=$* SDC_FILE=constraints/$(PARTITION).func.sdc \
	  SDC_SCAN_FREE=1 SDC_NO_DRIVERS=1 $(LAYOUT) flow/views.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)
	@grep "^views:" $(@D)/$*.log

# constraints and taps of both levels before routing
early: $(BUILD)/$(PARTITION)/3_place.odb views $(BUILD)/jsu_top/synth/synth.v
	$(SIGNOFF) run signoff/jsu_sector.toml --early $(BUILD)/jsu_sector/3_place.def
	$(SIGNOFF) run signoff/jsu_top.toml --early $(BUILD)/jsu_top/synth/synth.v

# frontier-to-visited loop, setup at SS and hold at FF, of the routed partition or, where VIEW_FROM is placed, its placement
LOOP_DIR = $(BUILD)/$(PARTITION)/loop_$(VIEW_FROM)
loop: $(LOOP_DIR)/loop_SS.txt $(LOOP_DIR)/loop_FF.txt

$(LOOP_DIR)/loop_%.txt: $(VIEW_DB) flow/loop.tcl constraints/$(PARTITION).func.sdc
	@mkdir -p $(@D)
	BLOCK=$(PARTITION) FROM_DB=$< $(VIEW_ENV) OUT_DIR=$(@D) CORNER=$* SDC_FILE=constraints/$(PARTITION).func.sdc \
	  $(LAYOUT) flow/loop.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)
	@grep "^loop:" $(@D)/$*.log

# floorplan and scan targets of the placed partition, and its loop
check: $(BUILD)/$(PARTITION)/3_place.odb loop
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/$(PARTITION)/2_floorplan.def \
	  --placed $(BUILD)/$(PARTITION)/3_place.def --settings flow/$(PARTITION)/settings.tcl \
	  --loop $(LOOP_DIR)/loop_SS.txt --loop $(LOOP_DIR)/loop_FF.txt

# sources and testbench of both levels
# Mutants run since the testbench passes, and coverage since RTL freeze.
ci-function:
	$(SIGNOFF) run signoff/jsu_sector.toml -j 4 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/jsu_sector.ci
	$(SIGNOFF) run signoff/jsu_top.toml -j 4 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/jsu_top.ci

# CI stops at placement, so the top's early check takes views of the placed partition.
ci:
	$(MAKE) ci-steps VIEW_FROM=placed
	@echo "ci: 5 passed, 0 failed"

ci-steps: ci-function place check equiv early

# every check of both levels
# Both levels to GDS and the hand-off views, the sign-off command on each as for a release, then the project's own
# scripts. Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_FLAGS ?= --release
SIGNOFF_JOBS ?= 4
signoff: final views final-top handoff
	@failed=""; \
	$(SIGNOFF) run signoff/jsu_sector.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed jsu_sector"; \
	$(SIGNOFF) run signoff/jsu_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed jsu_top"; \
	for step in check scan-sim reset-sim flat-timing budget-table targets; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"

include flow/jsu_top/top.mk
include flow/route.mk
include flow/gate_checks.mk
include flow/own_checks.mk
include flow/handoff.mk

# model and testbench
model-test:
	python3 -m unittest discover -s model

bench:
	$(SIGNOFF) run signoff/jsu_top.toml --only design,bench

cases:
	python3 scripts/gen_cases.py

clean:
	rm -rf $(BUILD)/jsu_sector $(BUILD)/jsu_top $(BUILD)/signoff
