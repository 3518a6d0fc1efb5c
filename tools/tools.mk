# Tool commands

SYNTH_INPUTS := tools/synth.tcl tools/tools.mk
FLOW_INPUTS := tools/tools.mk
MODES := func_high func_low scan_shift
LAYPNR := $(shell command -v laypnr)

# Synthesis
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@echo "Synthesizing $(DESIGN)"
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC) SYNTH_OUT=$@ SYNTH_REPORTS=$(BUILD)/synth \
	  SITES=$(SITES) NUM_CORES=$(NUM_CORES) gatesyn tools/synth.tcl > $(BUILD)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(BUILD)/synth.log || true

# The flow of OpenROAD-flow-scripts, run by laypnr, one stage a call
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_CORES) \
  SDC_FILE=$(abspath $(SDC)) KEEPOUT_SIZE=$(KEEPOUT_SIZE)

# Timing of one stage in every mode
define report_stage
	rm -f $(2)
	for mode in $(MODES); do \
	  ODB=$(FLOW_RESULTS)/$(1) MODE=$$mode MODE_SDC=sdc/$$mode.sdc STAGE=$(3) PARASITICS=$(4) REPORT=$(2) \
	    DETAILS=$(BUILD)/$(3)_$$mode.rpt \
	    $(LAYPNR) -threads $(FLOW_CORES) -exit flow/report_timing.tcl > $(2).$$mode.log 2>&1 \
	    || { tail -20 $(2).$$mode.log; exit 1; }; \
	done
	@cat $(2)
endef

# Setup and hold repair of a saved stage in all three modes at once
define repair_modes
	ODB=$(FLOW_RESULTS)/$(1) OUT_ODB=$(FLOW_RESULTS)/$(2) SDC_DIR=sdc PARASITICS=$(3) \
	  SETUP_MARGIN=$$(sed -n 's/^export SETUP_SLACK_MARGIN = //p' flow/clock.mk) \
	  HOLD_MARGIN=$$(sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/clock.mk) \
	  $(LAYPNR) -threads $(FLOW_CORES) -exit flow/repair_modes.tcl > $(BUILD)/repair_$(3).log 2>&1 \
	  || { tail -30 $(BUILD)/repair_$(3).log; exit 1; }
	@grep "repair_modes:" $(BUILD)/repair_$(3).log
endef

# Floorplan, power grid and placement
$(BUILD)/placed.def: $(BUILD)/flow.stamp
	rm -rf $(FLOW_WORK) $(BUILD)/cts.rpt $(BUILD)/grt.rpt $(BUILD)/route.rpt $(BUILD)/eco.rpt \
	  $(BUILD)/final.def $(BUILD)/final.gds
	mkdir -p $(FLOW_RESULTS)
	cp $(BUILD)/synth.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc place
	ODB=$(FLOW_RESULTS)/3_place.odb SDC=$(FLOW_RESULTS)/3_place.sdc REPORT=$(BUILD)/placed_timing.rpt \
	  DEF=$@.new $(LAYPNR) -exit flow/report_place.tcl > $(BUILD)/report_place.log 2>&1
	mv $@.new $@
	@cat $(BUILD)/placed_timing.rpt | head -40

# Clock tree with setup and hold repair
$(BUILD)/cts.rpt: $(BUILD)/cts.stamp
	$(FLOW_MAKE) do-cts > $(BUILD)/cts.log 2>&1 || { tail -30 $(BUILD)/cts.log; exit 1; }
	$(call repair_modes,4_1_cts.odb,4_cts.odb,placement)
	$(call report_stage,4_cts.odb,$@.new,cts,placement)
	mv $@.new $@

# Global route with repair
$(BUILD)/grt.rpt: $(BUILD)/grt.stamp
	$(FLOW_MAKE) do-5_1_grt > $(BUILD)/grt.log 2>&1 || { tail -30 $(BUILD)/grt.log; exit 1; }
	$(call repair_modes,5_1_grt.odb,5_1_grt.odb,global_routing)
	@grep -E "GRT-0096|GRT-0018|overflow" $(BUILD)/grt.log | tail -5 || true
	$(call report_stage,5_1_grt.odb,$@.new,grt,global_routing)
	mv $@.new $@

# Detailed route and filler cells
$(BUILD)/route.rpt: $(BUILD)/route.stamp
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/route.log 2>&1 \
	  || { tail -30 $(BUILD)/route.log; exit 1; }
	$(call report_stage,5_route.odb,$@.new,route,extract)
	mv $@.new $@

# Repair on the routed layout, from extracted wires
$(BUILD)/eco.rpt: $(BUILD)/eco.stamp
	$(call repair_modes,5_3_fillcell.odb,5_route.odb,extract)
	$(call report_stage,5_route.odb,$@.new,eco,extract)
	mv $@.new $@

# Final database, GDS merge and the DEF that sign-off reads
$(BUILD)/final.def $(BUILD)/final.gds &: $(BUILD)/final.stamp
	$(FLOW_MAKE) do-finish do-gds > $(BUILD)/final.log 2>&1 || { tail -30 $(BUILD)/final.log; exit 1; }
	ODB=$(FLOW_RESULTS)/6_final.odb DEF=$(BUILD)/final.def.new $(LAYPNR) -exit flow/write_def.tcl \
	  > $(BUILD)/write_def.log 2>&1 || { tail -20 $(BUILD)/write_def.log; exit 1; }
	mv $(BUILD)/final.def.new $(BUILD)/final.def
	cp $(FLOW_RESULTS)/6_final.gds $(BUILD)/final.gds

# Hand-off views: each corner's timing model in a session of its own, from
# constraints without the input driving cells
$(VIEWS)/stamp: $(BUILD)/final.def
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/$(DESIGN).spef
	for mode in $(MODES); do \
	  grep -v set_driving_cell sdc/$$mode.sdc > $(VIEWS)/work/$$mode.sdc; \
	done
	for corner in slow typical fast; do \
	  ODB=$(FLOW_RESULTS)/6_final.odb SPEF=$(VIEWS)/$(DESIGN).spef MODE_SDC=$(VIEWS)/work/func_high.sdc \
	    CORNER=$$corner VIEWS=$(VIEWS) $(LAYPNR) -exit flow/write_views.tcl > $(VIEWS)/work/$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS)/work/$$corner.log; exit 1; }; \
	done
	for mode in $(MODES); do \
	  ODB=$(FLOW_RESULTS)/6_final.odb SPEF=$(VIEWS)/$(DESIGN).spef MODE_SDC=sdc/$$mode.sdc MODE=$$mode \
	    CORNER=slow VIEWS=$(VIEWS) $(LAYPNR) -exit flow/write_views.tcl > $(VIEWS)/work/$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS)/work/$$mode.log; exit 1; }; \
	done
	rm -rf $(VIEWS)/work
	touch $@

# Routed layout checks for continuous integration
.PHONY: check-route
check-route: $(BUILD)/eco.rpt
	ODB=$(FLOW_RESULTS)/5_route.odb TIMING_REPORT=$(BUILD)/eco.rpt DRC_REPORT=$(BUILD)/route_drc.rpt \
	  $(LAYPNR) -threads $(FLOW_CORES) -exit flow/check_flow.tcl 2>&1 | tee $(BUILD)/check_route.log
	@grep -q "Routed layout checks: all passed" $(BUILD)/check_route.log
