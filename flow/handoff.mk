# Hand-off views of both levels

HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF

.PHONY: handoff

# Collect each level's GDS, netlist and SPEF, write the top's abstract and Liberty a session a corner from
# constraints without drivers, as for the partition, write the constraints of both modes as timed, list the
# top's pins by edge, and sum every file.
handoff: final views final-top
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/jsu_sector $(HANDOFF)/jsu_top
	@echo "handoff: jsu_sector"
	cp $(BUILD)/jsu_sector/6_final.gds $(HANDOFF)/jsu_sector/jsu_sector.gds
	cp $(BUILD)/jsu_sector/6_final.v $(HANDOFF)/jsu_sector/jsu_sector.v
	cp $(BUILD)/jsu_sector/6_final.spef $(HANDOFF)/jsu_sector/jsu_sector.spef
	cp $(BUILD)/jsu_sector/views/jsu_sector.lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/jsu_sector/views/jsu_sector_$(corner).lib) \
	  $(HANDOFF)/jsu_sector/
	for mode in func shift; do \
	  BLOCK=jsu_sector CORNER=SS MODE=$$mode OUT_DIR=$(HANDOFF)/jsu_sector FROM_DB=$(BUILD)/jsu_sector/6_final.odb \
	    SPEF=$(BUILD)/jsu_sector/6_final.spef SDC_FILE=constraints/jsu_sector.$$mode.sdc \
	    $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/jsu_sector/$$mode.log 2>&1 || { tail -20 $(HANDOFF)/jsu_sector/$$mode.log; exit 1; }; \
	  grep "^handoff:" $(HANDOFF)/jsu_sector/$$mode.log; \
	done
	@echo "handoff: jsu_top"
	cp $(BUILD)/jsu_top/6_final.gds $(HANDOFF)/jsu_top/jsu_top.gds
	cp $(BUILD)/jsu_top/6_final.v $(HANDOFF)/jsu_top/jsu_top.v
	cp $(BUILD)/jsu_top/6_final.spef $(HANDOFF)/jsu_top/jsu_top.spef
	for corner in $(HANDOFF_CORNERS); do \
	  BLOCK=jsu_top CORNER=$$corner MODE=func OUT_DIR=$(HANDOFF)/jsu_top VIEWS_DIR=$(VIEWS) \
	    FROM_DB=$(BUILD)/jsu_top/6_final.odb SPEF=$(BUILD)/jsu_top/6_final.spef SDC_FILE=constraints/jsu_top.func.sdc \
	    SDC_SCAN_FREE=1 SDC_NO_DRIVERS=1 \
	    $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/jsu_top/$$corner.log 2>&1 || { tail -20 $(HANDOFF)/jsu_top/$$corner.log; exit 1; }; \
	  grep "^handoff:" $(HANDOFF)/jsu_top/$$corner.log; \
	done
	for mode in func shift; do \
	  BLOCK=jsu_top CORNER=SS MODE=$$mode OUT_DIR=$(HANDOFF)/jsu_top VIEWS_DIR=$(VIEWS) \
	    FROM_DB=$(BUILD)/jsu_top/6_final.odb SPEF=$(BUILD)/jsu_top/6_final.spef SDC_FILE=constraints/jsu_top.$$mode.sdc \
	    $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/jsu_top/$$mode.log 2>&1 || { tail -20 $(HANDOFF)/jsu_top/$$mode.log; exit 1; }; \
	  grep "^handoff:" $(HANDOFF)/jsu_top/$$mode.log; \
	done
	python3 scripts/pin_order.py $(BUILD)/jsu_top/6_final.def $(HANDOFF)/pins
	@! grep -E "$(UNMATCHED)" $(HANDOFF)/*/*.log || (echo "handoff: a constraint matches nothing"; exit 1)
	cd $(HANDOFF) && { echo "# commit $$(git -C $(CURDIR) rev-parse HEAD)$$(git -C $(CURDIR) diff --quiet HEAD || echo ', with changes')"; \
	  find . -type f ! -name '*.log' ! -name SHA256SUMS | sort | xargs sha256sum; } > SHA256SUMS
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF)/SHA256SUMS) files in $(HANDOFF), sums in SHA256SUMS"
