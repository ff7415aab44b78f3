# jsu_top rules: floorplan, placement, global route and bumps

VIEWS = $(BUILD)/jsu_sector/views
TOP = $(BUILD)/jsu_top
TOP_FLOW = flow/jsu_top/setup.tcl flow/libraries.tcl flow/jsu_top/settings.tcl $(CONSTRAINTS_jsu_top) $(VIEWS)/jsu_sector_SS.lib
TOP_ENV = BLOCK=jsu_top VIEWS_DIR=$(VIEWS) OUT_DIR=$(TOP) SDC_FILE=constraints/jsu_top.func.sdc SDC_SCAN_FREE=1

.PHONY: route-jsu_top bumps bump-map

# floorplan, scan swap, partitions, regions, grid and pins
$(TOP)/2_floorplan.odb: $(TOP)/synth/synth.v flow/jsu_top/floorplan.tcl flow/jsu_top/pdn.tcl flow/jsu_top/pins.tcl flow/jsu_top/passthrough.tcl \
  flow/scan.tcl $(TOP_FLOW)
	@echo "floorplan: jsu_top"
	$(TOP_ENV) NETLIST=$< $(LAYOUT) flow/jsu_top/floorplan.tcl > $(@D)/2_floorplan.log 2>&1 \
	  || (tail -20 $(@D)/2_floorplan.log; exit 1)
	@grep "^floorplan:" $(@D)/2_floorplan.log
	@! grep -E "$(UNMATCHED)" $(@D)/2_floorplan.log || (echo "floorplan: a constraint matches nothing"; rm $@; exit 1)

# placement, scan chains by clock and design repair
$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb flow/jsu_top/place.tcl flow/port_buffers.tcl flow/jsu_top/passthrough.tcl flow/jsu_top/shift.tcl flow/jsu_top/scan.tcl flow/scan.tcl \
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
	python3 scripts/bumps.py $(TOP)/2_floorplan.def $(VIEWS)/jsu_sector.lef jsu_sector flow/jsu_top/bumps.toml

# picture of the bump field over the die and the partitions, with a Python that has the klayout module
BUMP_MAP_PYTHON ?= $(or $(PYTHON_EXE),python3)
bump-map: $(TOP)/2_floorplan.odb
	$(BUMP_MAP_PYTHON) scripts/bump_map.py $(TOP)/2_floorplan.def $(VIEWS)/jsu_sector.lef jsu_sector $(TOP)/bumps.png

# Stages after placement, on the views of the routed partition at both corners
TOP_LATE_FLOW = flow/setup_corners.tcl flow/libraries.tcl flow/jsu_top/settings.tcl flow/jsu_top/route_settings.tcl \
  $(CONSTRAINTS_jsu_top) $(foreach corner,SS FF,$(VIEWS)/jsu_sector_$(corner).lib)
TOP_LATE_ENV = BLOCK=jsu_top VIEWS_DIR=$(VIEWS) OUT_DIR=$(TOP) SDC_FILE=constraints/jsu_top.func.sdc SDC_SCAN_FREE=1
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(VIEWS)/jsu_sector.lef

.PHONY: cts-top groute-top route-top final-top
cts-top: $(TOP)/4_cts.odb
groute-top: $(TOP)/5_1_groute.odb
route-top: $(TOP)/5_2_route.odb
final-top: $(TOP)/6_final.odb $(TOP)/6_final.gds

# clock trees and timing repair at both corners
$(TOP)/4_cts.odb: $(TOP)/3_place.odb flow/jsu_top/cts.tcl $(TOP_LATE_FLOW)
	@echo "cts: jsu_top"
	$(TOP_LATE_ENV) FROM_DB=$< $(LAYOUT) flow/jsu_top/cts.tcl > $(@D)/4_cts.log 2>&1 || (tail -20 $(@D)/4_cts.log; exit 1)
	@grep -E "^cts:" $(@D)/4_cts.log
	@! grep -E "$(UNMATCHED)" $(@D)/4_cts.log || (echo "cts: a constraint matches nothing"; rm $@; exit 1)

# global route with repair, and its congestion map
$(TOP)/5_1_groute.odb: $(TOP)/4_cts.odb flow/route.tcl tools/groute_setup_repair.tcl $(TOP_LATE_FLOW)
	@echo "groute: jsu_top"
	$(TOP_LATE_ENV) ROUTE_STEP=global FROM_DB=$< $(LAYOUT) flow/route.tcl > $(@D)/5_1_groute.log 2>&1 \
	  || (tail -20 $(@D)/5_1_groute.log; exit 1)
	@grep -E "^groute:" $(@D)/5_1_groute.log
	python3 scripts/congestion_map.py --def $(@D)/5_1_groute.def --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --lef $(VIEWS)/jsu_sector.lef --block jsu_sector --guides $(@D)/5_1_groute.guide --image $(@D)/5_1_congestion.png

# detailed route and repair on extracted wires, with 8 threads
$(TOP)/5_2_route.odb: private LAYOUT_THREADS = 8
$(TOP)/5_2_route.odb: $(TOP)/5_1_groute.odb flow/route.tcl tools/route_repair.tcl $(TOP_LATE_FLOW)
	@echo "route: jsu_top"
	$(TOP_LATE_ENV) ROUTE_STEP=detailed FROM_DB=$< $(LAYOUT) flow/route.tcl > $(@D)/5_2_route.log 2>&1 \
	  || (tail -20 $(@D)/5_2_route.log | cut -c1-400; exit 1)
	@grep -E "^route:" $(@D)/5_2_route.log

# fillers, final database, netlist and SPEF, and the reports at both corners
$(TOP)/6_final.odb: $(TOP)/5_2_route.odb flow/finish.tcl $(TOP_LATE_FLOW)
	@echo "finish: jsu_top"
	$(TOP_LATE_ENV) FROM_DB=$< $(LAYOUT) flow/finish.tcl > $(@D)/6_final.log 2>&1 || (tail -20 $(@D)/6_final.log; exit 1)
	@grep -E "^finish:" $(@D)/6_final.log
	VIEWS_DIR=$(VIEWS) DEF=$(@D)/6_final.def IMAGE=$(@D)/6_final.png $(DRAW) flow/jsu_top/picture.tcl \
	  > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

# GDS of the top with the routed partition's GDS in each instance
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(BUILD)/jsu_sector/6_final.gds scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" \
	  -rd gds="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BUILD)/jsu_sector/6_final.gds" \
	  -rd def_file=$(@D)/6_final.def -rd top=jsu_top -rd blocks=jsu_sector -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ \
	  > $(@D)/6_final.gds.log 2>&1 || (tail -20 $(@D)/6_final.gds.log; rm -f $@; exit 1)
	@grep -E "^merge:" $(@D)/6_final.gds.log | tail -3
