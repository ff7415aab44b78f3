# jsu_top rules: floorplan, placement, global route and bumps

VIEWS = $(BUILD)/jsu_sector/views
TOP = $(BUILD)/jsu_top
TOP_FLOW = flow/jsu_top/setup.tcl flow/libraries.tcl flow/jsu_top/settings.tcl $(CONSTRAINTS_jsu_top) $(VIEWS)/jsu_sector_SS.lib
TOP_ENV = BLOCK=jsu_top VIEWS_DIR=$(VIEWS) OUT_DIR=$(TOP) SDC_FILE=constraints/jsu_top.func.sdc SDC_SCAN_FREE=1

.PHONY: route-jsu_top bumps

# floorplan, scan swap, partitions, regions, grid and pins
$(TOP)/2_floorplan.odb: $(TOP)/synth/synth.v flow/jsu_top/floorplan.tcl flow/jsu_top/pdn.tcl flow/jsu_top/pins.tcl \
  flow/scan.tcl $(TOP_FLOW)
	@echo "floorplan: jsu_top"
	$(TOP_ENV) NETLIST=$< $(LAYOUT) flow/jsu_top/floorplan.tcl > $(@D)/2_floorplan.log 2>&1 \
	  || (tail -20 $(@D)/2_floorplan.log; exit 1)
	@grep "^floorplan:" $(@D)/2_floorplan.log
	@! grep -E "$(UNMATCHED)" $(@D)/2_floorplan.log || (echo "floorplan: a constraint matches nothing"; rm $@; exit 1)

# placement, scan chains by clock and design repair
$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb flow/jsu_top/place.tcl flow/jsu_top/shift.tcl flow/jsu_top/scan.tcl flow/scan.tcl \
  flow/jsu_top/checks.tcl constraints/jsu_top.shift.sdc $(TOP_FLOW)
	@echo "place: jsu_top"
	$(TOP_ENV) FROM_DB=$< $(LAYOUT) flow/jsu_top/place.tcl > $(@D)/3_place.log 2>&1 || (tail -20 $(@D)/3_place.log; exit 1)
	@grep -E "^(place|scan|check):" $(@D)/3_place.log
	@! grep -E "$(UNMATCHED)" $(@D)/3_place.log || (echo "place: a constraint matches nothing"; rm $@; exit 1)
	VIEWS_DIR=$(VIEWS) DEF=$(@D)/3_place.def IMAGE=$(@D)/3_place.png $(DRAW) flow/jsu_top/picture.tcl \
	  > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)
	BLOCK=jsu_top VIEWS_DIR=$(VIEWS) OUT_DIR=$(TOP) SDC_FILE=constraints/jsu_top.shift.sdc FROM_DB=$@ \
	  $(LAYOUT) flow/jsu_top/shift.tcl > $(@D)/3_place.shift.log 2>&1 || (tail -5 $(@D)/3_place.shift.log; rm $@; exit 1)
	@grep "^shift:" $(@D)/3_place.shift.log

# global route and its congestion map
route-jsu_top: $(TOP)/4_groute.odb

$(TOP)/4_groute.odb: $(TOP)/3_place.odb flow/jsu_top/groute.tcl scripts/congestion_map.py $(TOP_FLOW)
	@echo "groute: jsu_top"
	$(TOP_ENV) FROM_DB=$< $(LAYOUT) flow/jsu_top/groute.tcl > $(@D)/4_groute.log 2>&1 || (tail -20 $(@D)/4_groute.log; exit 1)
	@grep -E "^groute:" $(@D)/4_groute.log
	@grep -E "^Total " $(@D)/4_groute.log | awk '{print "groute: overflow " $$NF " tracks, " $$4 " of the tracks used"}'
	python3 scripts/congestion_map.py --def $(@D)/3_place.def --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --lef $(VIEWS)/jsu_sector.lef --block jsu_sector --guides $(@D)/4_groute.guide --image $(@D)/4_congestion.png

# feed points of the bumps on the M9 straps
bumps: $(TOP)/2_floorplan.odb
	python3 scripts/bumps.py $(TOP)/2_floorplan.def flow/jsu_top/bumps.toml
