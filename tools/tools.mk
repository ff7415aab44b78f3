# Tool commands and tool-specific rules, included by the Makefile

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800

# layout and pictures
LAYOUT = THREADS=$(LAYOUT_THREADS) laypnr -threads $(LAYOUT_THREADS) -exit
# Flat timing runs a session a corner and mode, each on one thread of the layout tool.
FLAT_TIMER = laypnr -threads 1 -no_init -exit
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# synthesis
$(BUILD)/%/synth/synth.v: $$(RTL_FILES_$$*) $$(CONSTRAINTS_$$*) tools/synth.tcl flow/libraries.tcl flow/%/settings.tcl
	@mkdir -p $(@D)
	@echo "synth: $* from $(words $(RTL_FILES_$*)) RTL files"
	BLOCK=$* RTL_FILES="$(RTL_FILES_$*)" SDC_FILE=constraints/$*.func.sdc OUT_DIR=$(@D) \
	  THREADS=$(SYNTH_THREADS) SDC_SCAN_FREE=1 \
	  gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

# Prove the placed netlist equal to the RTL in functional mode, with the chains' outputs left out of both.
EQUIV_LIBS = $(sort $(wildcard $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

$(BUILD)/%/equiv/result.txt: $(BUILD)/%/3_place.v $$(RTL_FILES_$$*) tools/equiv_job.py
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@echo "equiv: $* placed netlist against the RTL"
	gatesyn ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --ignore-assertions \
	  -o $(@D)/in/ref.v $(RTL_FILES_$*) > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)
	python3 scripts/drop_ports.py $< scan_out $(@D)/in/net.v
	python3 tools/equiv_job.py --block $* --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) \
	  --libs "$(EQUIV_LIBS)" --stages $(realpath $(BUILD))/$*/synth/stages > $(@D)/job.yaml
	cd $(realpath $(BUILD))/$*/equiv && eqcheck --config job.yaml > equiv.log 2>&1; echo "exit $$?" > result.txt
	@tail -5 $(@D)/equiv.log
	@grep -qx "exit 0" $@ || (echo "equiv: $* failed, see $(@D)/equiv.log"; mv $@ $(@D)/failed.txt; exit 1)

# Warnings by which the layout tool tells that a constraint matched nothing
UNMATCHED = \[WARNING STA-[0-9]+\] .*(not found|does nothing)
