# Pectolite-SDE build

DESIGN := pectolite_sde
BUILD := build/$(DESIGN)
FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
VIEWS := $(BUILD)/views
VIEW_WORK := $(BUILD)/views_work
VIEW_SDC_DIR ?= sdc
VIEW_CORNERS := slow:ss typical:tt fast:ff
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# Run-time copies of the kit's Liberty for the project's own timing sessions,
# with the held-open clock gates mended (scripts/timer_liberty.tcl)
export TIMER_LIBERTY_DIR := $(abspath $(BUILD))/timer_liberty

# Layout runs repeat exactly only at a fixed thread count
FLOW_CORES := 8
export FLOW_HOME

RTL_FILES ?= rtl/sde_pkg.sv $(filter-out rtl/sde_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SDC ?= sdc/func_high.sdc
SITES ?=

# Outline targets
OUTLINE_UTILIZATION := 0.60
KEEPOUT_SIZE := 40

.PHONY: all synth place cts grt route clock-eco eco final spef views check check-cases clean
all: final spef views check

synth: $(BUILD)/synth.v
place: $(BUILD)/placed.def runs/placed.png
cts: $(BUILD)/cts.rpt
grt: $(BUILD)/grt.rpt
route: $(BUILD)/route.rpt
clock-eco: $(BUILD)/clock_eco.rpt
eco: $(BUILD)/eco.rpt
final: $(BUILD)/final.def $(BUILD)/final.gds runs/final.png
views: $(VIEWS)/stamp

# Record the content of each stage's inputs, so that a stage runs again
# only when that content changes
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) $(SYNTH_INPUTS),SITES=$(SITES))

# Scripts and settings of each stage
CTS_INPUTS := flow/clock.mk flow/cts_pre.tcl flow/cts_post.tcl flow/repair_modes.tcl flow/report_timing.tcl \
  flow/libraries.tcl $(wildcard sdc/*.sdc)
ROUTE_INPUTS := flow/route.mk flow/global_route_pre.tcl flow/repair_modes.tcl
FINAL_INPUTS := flow/final_pre.tcl flow/write_def.tcl
CLOCK_ECO_INPUTS := flow/clock_eco.tcl flow/clock_eco.txt
PLACE_INPUTS := flow/config.mk $(filter-out $(CTS_INPUTS) $(ROUTE_INPUTS) $(FINAL_INPUTS) $(CLOCK_ECO_INPUTS) flow/macro_gates.tcl \
  flow/write_views.tcl flow/resolve_sdc.tcl flow/check_flow.tcl,$(wildcard flow/*.tcl))

$(BUILD)/flow.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(SDC) $(PLACE_INPUTS) $(FLOW_INPUTS),$(OUTLINE_UTILIZATION) $(KEEPOUT_SIZE) $(FLOW_CORES))

$(BUILD)/cts.stamp: $(BUILD)/placed.def FORCE
	$(call stamp,$(BUILD)/placed.def $(CTS_INPUTS) $(FLOW_INPUTS),)

$(BUILD)/grt.stamp: $(BUILD)/cts.rpt FORCE
	$(call stamp,$(FLOW_RESULTS)/4_cts.odb $(ROUTE_INPUTS),)

$(BUILD)/route.stamp: $(BUILD)/grt.rpt FORCE
	$(call stamp,$(FLOW_RESULTS)/5_1_grt.odb $(ROUTE_INPUTS),)

$(BUILD)/clock_eco.stamp: $(BUILD)/route.rpt FORCE
	$(call stamp,$(FLOW_RESULTS)/5_3_fillcell.odb $(CLOCK_ECO_INPUTS),)

$(BUILD)/eco.stamp: $(BUILD)/clock_eco.rpt FORCE
	$(call stamp,$(FLOW_RESULTS)/5_3_clock.odb flow/repair_modes.tcl flow/clock.mk,)

$(BUILD)/final.stamp: $(BUILD)/eco.rpt FORCE
	$(call stamp,$(FLOW_RESULTS)/5_route.odb $(FINAL_INPUTS),)

include tools/tools.mk
-include tools/checks.mk

# The view sessions read the mended Liberty too
$(VIEWS)/stamp: scripts/timer_liberty.tcl

# Parasitics of the final layout for each corner. The ASAP7 extraction rules
# have one corner, so one extraction serves the slow, typical and fast corners.
$(BUILD)/final_slow.spef $(BUILD)/final_typical.spef $(BUILD)/final_fast.spef &: $(BUILD)/final.def
	for corner in slow typical fast; do cp $(FLOW_RESULTS)/6_final.spef $(BUILD)/final_$$corner.spef; done

spef: $(BUILD)/final_slow.spef

# Pictures of the placed and the final layout
runs/placed.png: $(BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

runs/final.png: $(BUILD)/final.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -exit flow/picture.tcl > $(BUILD)/final_picture.log 2>&1

# Hold buffers of the routed layout by the kind of pin that they pad, timed
# in func_high, where the scan flops' shift inputs are timed too
.PHONY: hold-census
hold-census:
	rm -f $(BUILD)/hold_census.rpt
	DEF=$(BUILD)/final.def SPEF=$(FLOW_RESULTS)/6_final.spef MODE_SDC=sdc/func_high.sdc REPORT=$(BUILD)/hold_census.rpt \
	  openroad -threads $(NUM_CORES) -exit scripts/hold_census.tcl 2>&1 | tee $(BUILD)/hold_census.log \
	  | grep --line-buffered "^hold_census:" || true
	@test -f $(BUILD)/hold_census.rpt || { tail -20 $(BUILD)/hold_census.log; exit 1; }
	@cat $(BUILD)/hold_census.rpt

# Clock latency from each clock port to its registers and macro clock pins at
# every corner, with the modes' derates and without them, for the integration
# notes. Information only: nothing here is judged.
LATENCY_WORK := $(BUILD)/clock_latency
LATENCY_CLOCKS_func_high := core_clk:pll_a_clk pll_a:pll_a_clk pll_b:pll_b_clk fill_clk:fill_clk ring_clk:ring_clk
LATENCY_CLOCKS_func_low := core_clk:pll_b_clk pll_a:pll_a_clk pll_b:pll_b_clk fill_clk:fill_clk ring_clk:ring_clk
LATENCY_CLOCKS_scan_shift := scan_clk:scan_clk

.PHONY: clock-latency clock-check-basis
clock-latency: $(BUILD)/final_slow.spef scripts/clock_latency.tcl scripts/timer_liberty.tcl
	rm -rf $(LATENCY_WORK)
	mkdir -p $(LATENCY_WORK)
	pids=; \
	for corner in slow typical fast; do \
	  for mode in $(MODES); do \
	    name=$(LATENCY_WORK)/$${mode}_$$corner; \
	    case $$mode in func_high) clocks="$(LATENCY_CLOCKS_func_high)";; func_low) clocks="$(LATENCY_CLOCKS_func_low)";; \
	      *) clocks="$(LATENCY_CLOCKS_scan_shift)";; esac; \
	    DEF=$(BUILD)/final.def SPEF=$(BUILD)/final_$$corner.spef CORNER=$$corner MODE=$$mode MODE_SDC=sdc/$$mode.sdc \
	      CLOCKS="$$clocks" REPORT=$$name.rpt openroad -exit -no_init -threads 1 scripts/clock_latency.tcl \
	      > $$name.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then grep -h "Error\|ERROR" $(LATENCY_WORK)/*.log; echo "clock-latency: a session failed"; exit 1; fi
	for corner in slow typical fast; do for mode in $(MODES); do cat $(LATENCY_WORK)/$${mode}_$$corner.rpt; done; done \
	  | tee $(LATENCY_WORK)/latency.rpt

# The clock check's figures with the modes' derates, as judged, and without
# them, as information, side by side
BASIS_WORK := $(BUILD)/clock_basis
clock-check-basis: $(BUILD)/final_slow.spef scripts/clock_check.tcl
	rm -rf $(BASIS_WORK)
	mkdir -p $(BASIS_WORK)
	pids=; \
	for derate in mode none; do \
	  for corner in slow typical fast; do \
	    for mode in func_high func_low; do \
	      name=$(BASIS_WORK)/$${derate}_$${mode}_$$corner; \
	      DEF=$(realpath $(BUILD)/final.def) SPEF=$(BUILD)/final_$$corner.spef CORNER=$$corner MODE=$$mode \
	        MODE_SDC=sdc/$$mode.sdc REPORT=$$name.rpt DERATE=$$derate $(CLOCK_TARGETS) \
	        openroad -exit -no_init -threads 1 scripts/clock_check.tcl > $$name.log 2>&1 & \
	      pids="$$pids $$!"; \
	    done; \
	  done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then grep -h "Error\|ERROR" $(BASIS_WORK)/*.log; echo "clock-check-basis: a session failed"; exit 1; fi
	for derate in mode none; do for corner in slow typical fast; do for mode in func_high func_low; do \
	  cat $(BASIS_WORK)/$${derate}_$${mode}_$$corner.rpt; done; done; done | tee $(BASIS_WORK)/basis.rpt

# Floorplan and scan checks of the placed design
check: $(BUILD)/placed.def
	python3 scripts/check_layout.py --def $< --config flow/config.mk --keepout $(KEEPOUT_SIZE) \
	  --utilization $(OUTLINE_UTILIZATION)

# The check must reject a layout with a macro turned and a cell in the
# keep-out, and one with a macro 0.027 um above the core's top edge, each on
# the line that names the fault
check-cases:
	@python3 scripts/check_layout.py --def tests/cases/bad_layout.def --config flow/config.mk \
	  --keepout $(KEEPOUT_SIZE) --utilization $(OUTLINE_UTILIZATION) > $(BUILD)/check_case_layout.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "FAIL  .*macros all R0 or MY" $(BUILD)/check_case_layout.log \
	    && grep -q "FAIL  no cells or macros in the keep-out" $(BUILD)/check_case_layout.log; then \
	  echo "check_layout rejected the turned macro and the cell in the keep-out, as it must"; \
	else \
	  cat $(BUILD)/check_case_layout.log; echo "check_layout passed a bad layout"; exit 1; \
	fi
	@python3 scripts/check_layout.py --def tests/cases/macro_outside.def --config flow/config.mk \
	  --keepout $(KEEPOUT_SIZE) --utilization $(OUTLINE_UTILIZATION) > $(BUILD)/check_case_macro.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "FAIL  every macro inside the core" $(BUILD)/check_case_macro.log; then \
	  echo "check_layout rejected the macro outside the core, as it must"; \
	else \
	  cat $(BUILD)/check_case_macro.log; echo "check_layout passed a macro outside the core"; exit 1; \
	fi

# Proof that the dispatcher's stimulus stage never reads an entry again
.PHONY: retry-proof
retry-proof:
	mkdir -p $(BUILD)/formal
	sby -f --prefix $(BUILD)/formal/dispatch_retry tests/formal/dispatch_retry.sby

# The plain constraints must read in a plain timer without the sign-off
# files, and time the routed layout at each corner as the constraints they
# come from do where sign-off reads them. The nine timing models must
# read, and the abstract must keep its pins on the die edges, the keep-out
# free and the rest obstructed.
.PHONY: check-views check-views-case pin-table
check-views: $(VIEWS)/stamp
	@mkdir -p $(VIEW_WORK)/check
	@failed=0; \
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; tag=$${pair#*:}; spef=$(VIEWS)/$(DESIGN)_$$tag.spef; \
	  for mode in $(MODES); do \
	    name=$(DESIGN)_$${mode}_$$tag; log=$(VIEW_WORK)/check/$$name; \
	    echo "Timing $$mode at $$corner under its constraints and their plain copy"; \
	    CORNER=$$corner DEF=$(BUILD)/final.def SPEF=$$spef SDC=$(VIEW_SDC_DIR)/$$mode.sdc REPORT=$$log.original.rpt \
	      openroad -no_init -threads 1 -exit scripts/sdc_timing.tcl > $$log.original.log 2>&1 \
	      || { tail -5 $$log.original.log; failed=1; }; \
	    CORNER=$$corner NETLIST=$(VIEWS)/$(DESIGN).v SPEF=$$spef SDC=$(VIEWS)/$$name.sdc REPORT=$$log.plain.rpt \
	      sta -no_splash -exit scripts/sdc_timing.tcl > $$log.plain.log 2>&1 || { tail -5 $$log.plain.log; failed=1; }; \
	    python3 scripts/compare_sdc.py --mode "$$mode at $$corner" --original $$log.original.rpt \
	      --plain $$log.plain.rpt --plain-sdc $(VIEWS)/$$name.sdc --plain-log $$log.plain.log || failed=1; \
	  done; \
	done; \
	LIBERTY="$(wildcard $(VIEWS)/*.lib)" sta -no_splash -exit scripts/check_liberty.tcl \
	  > $(VIEW_WORK)/check/liberty.log 2>&1; status=$$?; grep "^check_liberty" $(VIEW_WORK)/check/liberty.log; \
	if [ $$status -ne 0 ] || [ $$(grep -c "pins$$" $(VIEW_WORK)/check/liberty.log) -ne 9 ]; then failed=1; fi; \
	python3 scripts/check_lef.py --lef $(VIEWS)/$(DESIGN).lef --def $(BUILD)/final.def --keepout $(KEEPOUT_SIZE) \
	  || failed=1; \
	if [ $$failed -eq 0 ]; then echo "check-views: PASS"; else echo "check-views: FAIL"; exit 1; fi

# The abstract check must reject a pin inside the block, an obstruction in
# the keep-out and a layer left open, each on the line that names it
check-views-case:
	@mkdir -p $(BUILD)
	@python3 scripts/check_lef.py --lef tests/cases/bad_abstract.lef --def tests/cases/abstract.def \
	  > $(BUILD)/check_case_abstract.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "FAIL  every signal pin on a die edge (1 off, first fill_tvalid)" $(BUILD)/check_case_abstract.log \
	    && grep -q "FAIL  no obstruction in the keep-out on any layer (M3)" $(BUILD)/check_case_abstract.log \
	    && grep -q "FAIL  M6 obstructed" $(BUILD)/check_case_abstract.log; then \
	  echo "check_lef rejected the pin off the edge, the obstructed keep-out and the open layer, as it must"; \
	else \
	  cat $(BUILD)/check_case_abstract.log; echo "check_lef passed a bad abstract"; exit 1; \
	fi

# The constraint check must fail on scan_shift constraints written at SS
# with the kit's own Liberty, whose scan port budgets count from the
# registers behind the test clock muxes, the reference before the held-open
# clock gates were mended
CASE_WORK := $(VIEW_WORK)/reference_case
.PHONY: check-views-reference-case
check-views-reference-case: $(VIEWS)/stamp
	@rm -rf $(CASE_WORK)
	@mkdir -p $(CASE_WORK)
	TIMER_LIBERTY=kit CORNER=slow MODE=scan_shift MODE_SDC=$(VIEW_SDC_DIR)/scan_shift.sdc OUT=$(CASE_WORK)/kit.sdc \
	  DEF=$(BUILD)/final.def SPEF=$(VIEWS)/$(DESIGN)_ss.spef openroad -no_init -threads 1 -exit flow/resolve_sdc.tcl \
	  > $(CASE_WORK)/resolve.log 2>&1 || { tail -5 $(CASE_WORK)/resolve.log; exit 1; }
	@grep "^resolve_sdc: .* mean" $(CASE_WORK)/resolve.log
	CORNER=slow DEF=$(BUILD)/final.def SPEF=$(VIEWS)/$(DESIGN)_ss.spef SDC=$(VIEW_SDC_DIR)/scan_shift.sdc \
	  REPORT=$(CASE_WORK)/original.rpt openroad -no_init -threads 1 -exit scripts/sdc_timing.tcl \
	  > $(CASE_WORK)/original.log 2>&1 || { tail -5 $(CASE_WORK)/original.log; exit 1; }
	CORNER=slow NETLIST=$(VIEWS)/$(DESIGN).v SPEF=$(VIEWS)/$(DESIGN)_ss.spef SDC=$(CASE_WORK)/kit.sdc \
	  REPORT=$(CASE_WORK)/plain.rpt sta -no_splash -exit scripts/sdc_timing.tcl \
	  > $(CASE_WORK)/plain.log 2>&1 || { tail -5 $(CASE_WORK)/plain.log; exit 1; }
	@python3 scripts/compare_sdc.py --mode "scan_shift at slow, old reference" --original $(CASE_WORK)/original.rpt \
	  --plain $(CASE_WORK)/plain.rpt --plain-sdc $(CASE_WORK)/kit.sdc --plain-log $(CASE_WORK)/plain.log \
	  > $(CASE_WORK)/compare.log 2>&1; status=$$?; cat $(CASE_WORK)/compare.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL  every slack within .*inputs.*apart" $(CASE_WORK)/compare.log; then \
	  echo "check-views-reference-case: the budgets counted from the old reference were found, as they must be"; \
	else echo "check-views-reference-case: FAIL, the old reference passed"; exit 1; fi

# Pin table of the integration notes, from the final DEF
pin-table: $(BUILD)/final.def
	python3 scripts/pin_table.py $< --output doc/pins.rst

# Continuous integration: the sign-off command's function checks, the flow
# through detailed routing with its checks and the equivalence proof, the
# early sign-off on the placed layout, and the floorplan and abstract checks
.PHONY: ci ci-function ci-flow ci-early ci-floorplan
ci: ci-function ci-flow ci-early ci-floorplan

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES)

ci-flow: check-route
	$(MAKE) $(BUILD)/final.def
	$(MAKE) equivalence

ci-early: $(BUILD)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def --out $(BUILD)/signoff-early

ci-floorplan: check check-cases check-views-case

# Whole sign-off: every stage, the sign-off command, which writes its figures
# to runs/signoff.csv, and the project's own checks, which run even when the
# sign-off command fails
.PHONY: signoff
signoff: all
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) --record || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
