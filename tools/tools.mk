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
	rm -rf $(FLOW_WORK) $(BUILD)/cts.rpt $(BUILD)/grt.rpt $(BUILD)/route.rpt $(BUILD)/clock_eco.rpt $(BUILD)/eco.rpt \
	  $(BUILD)/final.def $(BUILD)/final.gds $(foreach stage,cts grt route clock_eco eco final,$(BUILD)/$(stage).stamp)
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

# Clock tree cells resized by ECO on the routed layout
$(BUILD)/clock_eco.rpt: $(BUILD)/clock_eco.stamp
	ODB=$(FLOW_RESULTS)/5_3_fillcell.odb OUT_ODB=$(FLOW_RESULTS)/5_3_clock.odb SWAPS=flow/clock_eco.txt \
	  $(LAYPNR) -threads $(FLOW_CORES) -exit flow/clock_eco.tcl > $(BUILD)/clock_eco.log 2>&1 \
	  || { tail -30 $(BUILD)/clock_eco.log; exit 1; }
	@grep -E "clock_eco: [0-9]+ cells|Number of violations" $(BUILD)/clock_eco.log | tail -2
	$(call report_stage,5_3_clock.odb,$@.new,clock_eco,extract)
	mv $@.new $@

# Repair on the routed layout, from extracted wires
$(BUILD)/eco.rpt: $(BUILD)/eco.stamp
	$(call repair_modes,5_3_clock.odb,5_route.odb,extract)
	$(call report_stage,5_route.odb,$@.new,eco,extract)
	mv $@.new $@

# Final database, GDS merge and the DEF that sign-off reads
$(BUILD)/final.def $(BUILD)/final.gds &: $(BUILD)/final.stamp
	$(FLOW_MAKE) do-finish do-gds > $(BUILD)/final.log 2>&1 || { tail -30 $(BUILD)/final.log; exit 1; }
	ODB=$(FLOW_RESULTS)/6_final.odb DEF=$(BUILD)/final.def.new $(LAYPNR) -exit flow/write_def.tcl \
	  > $(BUILD)/write_def.log 2>&1 || { tail -20 $(BUILD)/write_def.log; exit 1; }
	mv $(BUILD)/final.def.new $(BUILD)/final.def
	cp $(FLOW_RESULTS)/6_final.gds $(BUILD)/final.gds

# Hand-off views. The plain constraints of each mode and corner come from
# OpenROAD, where sign-off reads them, once as written and once without the
# input driving cells. The timing model of that mode and corner is written
# from the second, and the three modes of a corner run side by side.
VIEW_INPUTS := flow/write_views.tcl flow/resolve_sdc.tcl flow/libraries.tcl scripts/check_lef.py \
  scripts/pin_table.py $(foreach mode,$(MODES),$(VIEW_SDC_DIR)/$(mode).sdc)

$(VIEWS)/stamp: $(BUILD)/final.def $(BUILD)/final_slow.spef $(VIEW_INPUTS)
	rm -rf $(VIEWS) $(VIEW_WORK)
	mkdir -p $(VIEWS) $(VIEW_WORK)
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	python3 scripts/pin_table.py $(BUILD)/final.def --output $(VIEWS)/$(DESIGN)_pins.rst
	@echo "Writing the abstract"
	VIEW=lef ODB=$(FLOW_RESULTS)/6_final.odb KEEPOUT_SIZE=$(KEEPOUT_SIZE) OUT=$(VIEWS)/$(DESIGN).lef \
	  $(LAYPNR) -threads 1 -exit flow/write_views.tcl > $(VIEW_WORK)/lef.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/lef.log; exit 1; }
	python3 scripts/check_lef.py --lef $(VIEWS)/$(DESIGN).lef --def $(BUILD)/final.def --keepout $(KEEPOUT_SIZE)
	for mode in $(MODES); do \
	  grep -v set_driving_cell $(VIEW_SDC_DIR)/$$mode.sdc > $(VIEW_WORK)/$${mode}_model_source.sdc; \
	done
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; tag=$${pair#*:}; spef=$(VIEWS)/$(DESIGN)_$$tag.spef; \
	  cp $(BUILD)/final_$$corner.spef $$spef; \
	  pids=; \
	  for mode in $(MODES); do \
	    name=$(DESIGN)_$${mode}_$$tag; log=$(VIEW_WORK)/$$name; \
	    echo "Writing the $$mode constraints and timing model at $$corner"; \
	    { CORNER=$$corner MODE=$$mode MODE_SDC=$(VIEW_SDC_DIR)/$$mode.sdc OUT=$(VIEWS)/$$name.sdc \
	        DEF=$(BUILD)/final.def SPEF=$$spef openroad -no_init -threads 1 -exit flow/resolve_sdc.tcl \
	        > $$log.sdc.log 2>&1 \
	      && CORNER=$$corner MODE=$$mode MODE_SDC=$(VIEW_WORK)/$${mode}_model_source.sdc \
	        OUT=$(VIEW_WORK)/$$name.model.sdc DEF=$(BUILD)/final.def SPEF=$$spef \
	        openroad -no_init -threads 1 -exit flow/resolve_sdc.tcl > $$log.model.log 2>&1 \
	      && VIEW=lib CORNER=$$corner MODE=$$mode MODE_SDC=$(VIEW_WORK)/$$name.model.sdc OUT=$(VIEWS)/$$name.lib \
	        ODB=$(FLOW_RESULTS)/6_final.odb SPEF=$$spef $(LAYPNR) -threads 1 -exit flow/write_views.tcl \
	        > $$log.lib.log 2>&1; } & \
	    pids="$$pids $$!"; \
	  done; \
	  status=0; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  if [ $$status -ne 0 ]; then \
	    grep -h "Error\|ERROR" $(VIEW_WORK)/*_$$tag.*.log; \
	    echo "A view session failed at $$corner, see the logs in $(VIEW_WORK)"; exit 1; \
	  fi; \
	done
	grep "^resolve_sdc: .* mean" $(VIEW_WORK)/*.sdc.log | sed 's#^$(VIEW_WORK)/##; s#\.sdc\.log:resolve_sdc:#:#'
	touch $@

# Routed layout checks for continuous integration
.PHONY: check-route
check-route: $(BUILD)/eco.rpt
	ODB=$(FLOW_RESULTS)/5_route.odb TIMING_REPORT=$(BUILD)/eco.rpt DRC_REPORT=$(BUILD)/route_drc.rpt \
	  $(LAYPNR) -threads $(FLOW_CORES) -exit flow/check_flow.tcl 2>&1 | tee $(BUILD)/check_route.log
	@grep -q "Routed layout checks: all passed" $(BUILD)/check_route.log
