# Tool commands

SYNTH_INPUTS := tools/synth.tcl tools/tools.mk
FLOW_INPUTS := tools/tools.mk
LAYPNR := $(shell command -v laypnr)

# Synthesis
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@echo "Synthesizing $(DESIGN)"
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC) SYNTH_OUT=$@ SYNTH_REPORTS=$(BUILD)/synth \
	  SITES=$(SITES) NUM_CORES=$(NUM_CORES) gatesyn tools/synth.tcl > $(BUILD)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(BUILD)/synth.log || true

# Floorplan, power grid and placement in OpenROAD-flow-scripts, run by laypnr
$(BUILD)/placed.def: $(BUILD)/flow.stamp
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS)
	NETLIST=$(BUILD)/synth.v OUTLINE=$(FLOW_WORK)/outline.mk CORE_TARGET_UTILIZATION=$(OUTLINE_UTILIZATION) \
	  KEEPOUT_SIZE=$(KEEPOUT_SIZE) $(LAYPNR) -exit flow/outline.tcl > $(BUILD)/outline.log 2>&1
	cp $(BUILD)/synth.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(abspath $(FLOW_WORK)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
	  SDC_FILE=$(abspath $(SDC)) KEEPOUT_SIZE=$(KEEPOUT_SIZE) \
	  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc place
	ODB=$(FLOW_RESULTS)/3_place.odb SDC=$(FLOW_RESULTS)/3_place.sdc REPORT=$(BUILD)/placed_timing.rpt \
	  DEF=$@.new $(LAYPNR) -exit flow/report_place.tcl > $(BUILD)/report_place.log 2>&1
	mv $@.new $@
	@cat $(BUILD)/placed_timing.rpt | head -40
