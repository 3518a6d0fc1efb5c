# Project checks on the latest layout

CHECK_WORK := $(abspath $(shell realpath -m $(BUILD)))/checks
CHECK_THREADS ?= 4
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
MACRO_NAMES := fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128
MACRO_MODELS := $(wildcard macros/*.sv)
comma := ,

# The routed layout once it exists, else the placed one. Its real path
# keeps make from rebuilding the layout through the flow's own rules.
CHECK_DEF ?= $(firstword $(wildcard $(BUILD)/final.def) $(BUILD)/placed.def)
CHECK_DEF_FILE := $(realpath $(CHECK_DEF))

# Site lanes of the layout, from its site_fail pins
CHECK_SITES = $(shell grep -c -- '^ *- site_fail\[[0-9]*\] + NET' $(CHECK_DEF_FILE))

# Slow-corner cell libraries of every threshold, macros last
CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach m,$(MACRO_NAMES),$(ASAP7_LIB)/$(m).lib)

.PHONY: equivalence equivalence-case reset-sim reset-sim-case scan-sim scan-sim-case \
  modeswitch-netlist clock-check clock-check-placed clock-check-cts clock-check-case slvt-share slvt-share-case checks checks-cases \
  scan-sim-case-run

checks: equivalence reset-sim scan-sim modeswitch-netlist clock-check slvt-share
checks-cases: equivalence-case reset-sim-case scan-sim-case clock-check-case slvt-share-case

# Stop when there is no layout, rather than use an old netlist
.PHONY: check-layout
check-layout:
	@test -n "$(CHECK_DEF_FILE)" || { echo "No layout at $(CHECK_DEF)"; exit 1; }
	@echo "Checking $(CHECK_DEF_FILE)"

# Netlist of the layout under check
$(CHECK_WORK)/netlist.v: $(CHECK_DEF_FILE) scripts/write_netlist.tcl | check-layout
	@mkdir -p $(@D)
	@echo "Writing the netlist of $(CHECK_DEF)"
	DEF=$(CHECK_DEF_FILE) NETLIST=$@.new openroad -exit -no_init -threads $(CHECK_THREADS) scripts/write_netlist.tcl \
	  > $(CHECK_WORK)/netlist.log 2>&1 || { tail -20 $(CHECK_WORK)/netlist.log; exit 1; }
	mv $@.new $@

# Equivalence of the layout netlist and the RTL
#
# The prover refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
EQUIV_WORK := $(CHECK_WORK)/equivalence
EQUIV_IN := $(EQUIV_WORK)/in
EQUIV_WALL_S ?= 3600
EQUIV_NETLIST ?= $(CHECK_WORK)/netlist.v
EQUIV_CLOCKS := pll_a_clk pll_b_clk fill_clk ring_clk scan_clk

# Synthesize the RTL again with the stage records that guide the proof; the
# same script and inputs give the same netlist as build/pectolite_sde/synth.v,
# from which the layout is built
$(EQUIV_IN)/stages.done: $(RTL_FILES) $(SDC) tools/synth.tcl
	@mkdir -p $(EQUIV_IN)/synth
	@echo "Synthesizing with stage records"
	rm -rf $(EQUIV_IN)/stages
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC) SYNTH_OUT=$(EQUIV_IN)/synth.v SYNTH_REPORTS=$(EQUIV_IN)/synth \
	  SITES=$(SITES) NUM_CORES=$(CHECK_THREADS) gatesyn -e \
	  "rename synthesize flow_synthesize; proc synthesize {args} {flow_synthesize -stages $(EQUIV_IN)/stages {*}\$$args}" \
	  "source tools/synth.tcl" > $(EQUIV_IN)/synth.log 2>&1 || { tail -20 $(EQUIV_IN)/synth.log; exit 1; }
	touch $@

# Reference from the RTL without the scan outputs
$(EQUIV_IN)/ref.v: $(RTL_FILES)
	@mkdir -p $(@D)
	@echo "Writing the reference"
	gatesyn ref --top $(DESIGN) $(if $(SITES),-G SITES=$(SITES)) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out --ignore-assertions --findings $(EQUIV_IN)/ref.findings \
	  -o $@ $(RTL_FILES) > $(EQUIV_IN)/ref.log 2>&1 || { tail -20 $(EQUIV_IN)/ref.log; exit 1; }

$(EQUIV_IN)/netlist.v: $(EQUIV_NETLIST) scripts/strip_ports.py
	@mkdir -p $(@D)
	python3 scripts/strip_ports.py $< $@ --port scan_out

# Job file for a netlist under in/
define equivalence_job
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/$(1)', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(DESIGN)" \
	  "verilog_design2_top: $(DESIGN)" \
	  "liberty_files: [$(subst $() ,$(comma) ,$(strip $(CELL_LIBS) $(MACRO_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $() ,$(comma) ,$(EQUIV_CLOCKS))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: [in/stages]" \
	  "threads: $(CHECK_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: $(2).json" \
	  "log_file: $(2).log" > $(EQUIV_WORK)/$(2).yaml
endef

$(EQUIV_WORK)/job.yaml: $(EQUIV_IN)/ref.v $(EQUIV_IN)/netlist.v $(EQUIV_IN)/stages.done tools/checks.mk
	$(call equivalence_job,netlist.v,job)

equivalence: $(EQUIV_WORK)/job.yaml
	@echo "Proving $(EQUIV_NETLIST) against the RTL, scan held off"
	cd $(EQUIV_WORK) && eqcheck --config job.yaml > job.out 2>&1; status=$$?; \
	  tail -5 job.out; \
	  if [ $$status -eq 0 ]; then echo "equivalence: PASS"; \
	  else echo "equivalence: FAIL (exit $$status)"; exit 1; fi

# The proof must find the one changed gate of the case: exit 1 is a
# difference, and any other exit means the case did not run
equivalence-case: $(EQUIV_IN)/ref.v $(EQUIV_IN)/netlist.v $(EQUIV_IN)/stages.done
	@echo "Proving a netlist with one gate changed (tests/cases/equivalence_gate.edit)"
	python3 scripts/edit_netlist.py $(EQUIV_IN)/netlist.v tests/cases/equivalence_gate.edit $(EQUIV_IN)/netlist_case.v
	$(call equivalence_job,netlist_case.v,case)
	cd $(EQUIV_WORK) && eqcheck --config case.yaml > case.out 2>&1; status=$$?; \
	  tail -5 case.out; \
	  if [ $$status -eq 1 ]; then echo "equivalence-case: the changed gate was found, as it must be"; \
	  else echo "equivalence-case: FAIL (exit $$status, a difference gives 1)"; exit 1; fi

# Proof that the RTL differs from release 1.1's RTL only at the gated macro
# clock pins: the synthesized netlist, with each gated pin joined back to its
# gate's clock, against a reference written from release 1.1's RTL
RELEASE_COMMIT := 2a4799b
RELEASE_WORK := $(CHECK_WORK)/equivalence_release
.PHONY: equivalence-release
equivalence-release: $(BUILD)/synth.v $(EQUIV_IN)/stages.done
	rm -rf $(RELEASE_WORK)
	mkdir -p $(RELEASE_WORK)/in $(RELEASE_WORK)/rtl
	for file in $$(git ls-tree --name-only $(RELEASE_COMMIT) rtl/); do \
	  git show $(RELEASE_COMMIT):$$file > $(RELEASE_WORK)/rtl/$$(basename $$file) || exit 1; \
	done
	@echo "Writing the reference from the RTL of $(RELEASE_COMMIT)"
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --ignore-assertions --findings $(RELEASE_WORK)/in/ref.findings -o $(RELEASE_WORK)/in/ref.v \
	  $(RELEASE_WORK)/rtl/sde_pkg.sv $$(ls $(RELEASE_WORK)/rtl/*.sv | grep -v sde_pkg.sv | sort) \
	  > $(RELEASE_WORK)/ref.log 2>&1 || { tail -20 $(RELEASE_WORK)/ref.log; exit 1; }
	python3 scripts/strip_ports.py $(BUILD)/synth.v $(RELEASE_WORK)/synth.v --port scan_out
	python3 scripts/macro_gates.py $(RELEASE_WORK)/synth.v --bypass $(RELEASE_WORK)/in/netlist.v \
	  | tee $(RELEASE_WORK)/gates.txt
	cp -r $(EQUIV_IN)/stages $(RELEASE_WORK)/in/stages
	$(MAKE) --no-print-directory EQUIV_WORK=$(RELEASE_WORK) EQUIV_JOB_NETLIST=netlist.v equivalence-release-job
	cd $(RELEASE_WORK) && eqcheck --config job.yaml > job.out 2>&1; status=$$?; \
	  tail -3 job.out; \
	  if [ $$status -eq 0 ]; then echo "equivalence-release: PASS, only the $$(wc -l < gates.txt) gated macro clock pins differ"; \
	  else echo "equivalence-release: FAIL (exit $$status)"; exit 1; fi

.PHONY: equivalence-release-job
equivalence-release-job:
	$(call equivalence_job,$(EQUIV_JOB_NETLIST),job)

# Cell models for the simulations, from the Liberty functions
$(CHECK_WORK)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --lib-dir $(ASAP7_LIB) $@

# Four-state reset simulation of the layout netlist in both rate modes
RESET_WORK := $(CHECK_WORK)/reset_sim
RESET_SOURCES = $(CHECK_WORK)/cells.v $(MACRO_MODELS) $(1) scripts/reset_sim_tb.sv
RESET_SIM = poppy sim $(RESET_SOURCES) --top reset_sim_tb -G SITES=$(CHECK_SITES) -nospecify \
  --threads $(CHECK_THREADS) --seed 1 --cache $(RESET_WORK)/cache

reset-sim: $(CHECK_WORK)/netlist.v $(CHECK_WORK)/cells.v
	@mkdir -p $(RESET_WORK)
	@failed=0; \
	for select in 0 1; do \
	  echo "Reset simulation of $(CHECK_DEF), core_clk_sel = $$select"; \
	  $(call RESET_SIM,$(CHECK_WORK)/netlist.v) +select=$$select > $(RESET_WORK)/select$$select.log 2>&1; \
	  status=$$?; grep "^reset_sim\|ERROR" $(RESET_WORK)/select$$select.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^reset_sim: PASS" $(RESET_WORK)/select$$select.log; then failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "reset-sim: PASS"; else echo "reset-sim: FAIL"; exit 1; fi

# A stimulus valid flop fed from its own output must be seen unknown
reset-sim-case: $(CHECK_WORK)/netlist.v $(CHECK_WORK)/cells.v
	@mkdir -p $(RESET_WORK)
	python3 scripts/edit_netlist.py $(CHECK_WORK)/netlist.v tests/cases/reset_sim_no_reset.edit $(RESET_WORK)/netlist_case.v
	@$(call RESET_SIM,$(RESET_WORK)/netlist_case.v) +select=1 > $(RESET_WORK)/case.log 2>&1; \
	status=$$?; grep "^reset_sim\|ERROR" $(RESET_WORK)/case.log; \
	if [ $$status -ne 0 ] && grep -q "site_tx_valid\[2\] first unknown" $(RESET_WORK)/case.log; then \
	  echo "reset-sim-case: the flop without reset was found, as it must be"; \
	else echo "reset-sim-case: FAIL, the flop without reset was not reported"; exit 1; fi

# Scan shift simulation through every chain of the layout netlist
SCAN_WORK := $(CHECK_WORK)/scan_sim
SCAN_SIM = poppy sim $(CHECK_WORK)/cells.v $(MACRO_MODELS) $(1) scripts/scan_sim_tb.sv -I $(2) \
  --top scan_sim_tb -G SITES=$(CHECK_SITES) -nospecify --threads $(CHECK_THREADS) --seed 1

# Trace the chains, then shift through them
define scan_sim_run
	@mkdir -p $(2)
	@echo "Tracing the scan chains of $(1)"
	python3 scripts/scan_chains.py $(1) --include $(2)/chains.svh --report $(2)/chains.txt
	@echo "Shifting through every chain"
	@$(call SCAN_SIM,$(1),$(2)) > $(2)/scan_sim.log 2>&1; \
	status=$$?; grep "^scan_sim\|ERROR" $(2)/scan_sim.log; \
	if [ $$status -eq 0 ] && grep -q "^scan_sim: PASS" $(2)/scan_sim.log; then echo "$(3): PASS"; \
	else echo "$(3): FAIL"; exit 1; fi
endef

scan-sim: $(CHECK_WORK)/netlist.v $(CHECK_WORK)/cells.v
	$(call scan_sim_run,$(CHECK_WORK)/netlist.v,$(SCAN_WORK),scan-sim)

# One flop whose scan enable is left open must break its chain
scan-sim-case: $(CHECK_WORK)/netlist.v $(CHECK_WORK)/cells.v
	@mkdir -p $(SCAN_WORK)/case
	python3 scripts/edit_netlist.py $(CHECK_WORK)/netlist.v tests/cases/scan_sim_open_enable.edit $(SCAN_WORK)/case/netlist.v
	@if $(MAKE) --no-print-directory scan-sim-case-run; then \
	  echo "scan-sim-case: FAIL, the broken chain was not found"; exit 1; \
	else echo "scan-sim-case: the broken chain was found, as it must be"; fi

scan-sim-case-run:
	$(call scan_sim_run,$(SCAN_WORK)/case/netlist.v,$(SCAN_WORK)/case,scan-sim on the case)

# The testbench's mode switch run on the layout netlist, cells without delays
MODESWITCH_WORK := $(CHECK_WORK)/modeswitch
BENCH_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# Run once in four states from X, as the reset simulation does, and three
# times in two states from random register contents, as sign-off does
MODESWITCH_SIM = poppy sim $(CHECK_WORK)/cells.v $(MACRO_MODELS) $(CHECK_WORK)/netlist.v \
  $(BENCH_FILES) --top pectolite_sde_tb -nospecify --threads $(CHECK_THREADS) --seed 1 +test=mode_switch

modeswitch-netlist: $(CHECK_WORK)/netlist.v $(CHECK_WORK)/cells.v
	@mkdir -p $(MODESWITCH_WORK)
	@failed=0; \
	for start in x random:1 random:2 random:3; do \
	  log=$(MODESWITCH_WORK)/mode_switch_$$(echo $$start | tr -d :).log; \
	  echo "Mode switch run on $(CHECK_DEF), registers starting $$start"; \
	  if [ $$start = x ]; then options=""; \
	  else options="--two-state=$$start --two-state-module $(DESIGN)"; fi; \
	  $(MODESWITCH_SIM) $$options > $$log 2>&1; status=$$?; \
	  grep -v "warning\|MISMATCH\|two-state is a trial" $$log | tail -4; \
	  echo "  $$(grep -c MISMATCH $$log) mismatches, first: $$(grep -m1 MISMATCH $$log)"; \
	  if [ $$status -ne 0 ] || grep -q "BENCH FAIL\|^ERROR" $$log || ! grep -q "^BENCH PASS" $$log; then failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "modeswitch-netlist: PASS"; else echo "modeswitch-netlist: FAIL"; exit 1; fi

# Core clock skew, insertion delay and pulse widths at every corner in both
# rate modes. The figures that count come from the routed layout and its
# extracted parasitics, one file a corner.
CLOCK_WORK := $(CHECK_WORK)/clock
CLOCK_TARGETS := SKEW_PS=60 INSERTION_PS=380 PULSE_PS=350 FORWARD_LEAD_PCT=50 BAR=scripts/clock_bar.txt
CLOCK_CORNERS := slow typical fast
CLOCK_MODES := func_high func_low
CLOCK_DEF ?= $(BUILD)/final.def
FINAL_SPEF = $(BUILD)/final_$(1).spef

# Measure every mode and corner of one layout, then judge the report
define clock_run
	@mkdir -p $(CLOCK_WORK)
	@rm -f $(2)
	@for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    spef=$(if $(3),$(call FINAL_SPEF,$$corner)); \
	    if [ -n "$$spef" ] && [ ! -f "$$spef" ]; then echo "No parasitics at $$spef"; exit 1; fi; \
	    DEF=$(1) SPEF=$$spef CORNER=$$corner MODE=$$mode MODE_SDC=sdc/$$mode.sdc REPORT=$(2) CASE=$(4) \
	      $(CLOCK_TARGETS) openroad -exit -no_init -threads $(CHECK_THREADS) scripts/clock_check.tcl \
	      > $(2).$$mode.$$corner.log 2>&1 || { grep -v STA-1212 $(2).$$mode.$$corner.log | tail -20; exit 1; }; \
	    if grep -q "STA-1654" $(2).$$mode.$$corner.log; then \
	      echo "clock_check: $$spef does not match $(1)"; grep -m 3 STA-1654 $(2).$$mode.$$corner.log; exit 1; \
	    fi; \
	    grep "^clock_check: " $(2).$$mode.$$corner.log; \
	  done; \
	done
endef

clock-check: $(if $(filter $(BUILD)/final.def,$(CLOCK_DEF)),spef)
	@test -f $(CLOCK_DEF) || { echo "clock-check: FAIL, no routed layout at $(CLOCK_DEF)"; exit 1; }
	$(call clock_run,$(realpath $(CLOCK_DEF)),$(CLOCK_WORK)/final.rpt,extracted)
	@cat $(CLOCK_WORK)/final.rpt
	@if grep -q "bar_.*MISS" $(CLOCK_WORK)/final.rpt; then echo "clock-check: a clock figure is worse than release 1.3's"; \
	else echo "clock-check: no clock figure is worse than release 1.3's"; fi
	@if grep -q MISS $(CLOCK_WORK)/final.rpt; then echo "clock-check: FAIL"; exit 1; else echo "clock-check: PASS"; fi

# Development figures on the placed layout, from estimated wires
clock-check-placed:
	$(call clock_run,$(realpath $(BUILD)/placed.def),$(CLOCK_WORK)/placed.rpt,)
	@cat $(CLOCK_WORK)/placed.rpt
	@if grep -q MISS $(CLOCK_WORK)/placed.rpt; then echo "clock-check-placed: targets missed"; exit 1; fi

# Development figures on the clock tree stage, from estimated wires with
# clock nets at M5's resistance
clock-check-cts: $(BUILD)/cts.rpt
	ODB=$(FLOW_RESULTS)/4_cts.odb DEF=$(BUILD)/cts.def $(LAYPNR) -exit flow/write_def.tcl > $(BUILD)/cts_def.log 2>&1 \
	  || { tail -20 $(BUILD)/cts_def.log; exit 1; }
	$(call clock_run,$(realpath $(BUILD)/cts.def),$(CLOCK_WORK)/cts.rpt,)
	@cat $(CLOCK_WORK)/cts.rpt
	@if grep -q MISS $(CLOCK_WORK)/cts.rpt; then echo "clock-check-cts: targets missed"; exit 1; fi

# A heavily loaded leaf, and a register file's read clock behind a heavy load,
# must each be reported as the latest pin and as a miss, the forwarded clock
# driver moved onto a leaf net must miss its lead, and a macro clock gate
# hung on a leaf after the tree must break release 1.3's bar.
# The leaf exists only once the tree is built, so the case reads the routed
# layout, or any other DEF with a tree given as CLOCK_CASE_DEF. The gate case
# reads the routed layout's parasitics, so that its pin is judged as the
# clock check judges it.
CLOCK_CASE_DEF ?= $(CLOCK_DEF)

clock-check-case: $(if $(filter $(BUILD)/final.def,$(CLOCK_CASE_DEF)),spef)
	@test -f $(CLOCK_CASE_DEF) || { echo "clock-check-case: FAIL, no layout with a clock tree at $(CLOCK_CASE_DEF)"; exit 1; }
	@mkdir -p $(CLOCK_WORK)
	@for case in clock_late_leaf clock_late_read_clock; do \
	  rm -f $(CLOCK_WORK)/$$case.rpt; \
	  DEF=$(realpath $(CLOCK_CASE_DEF)) CORNER=slow MODE=func_high MODE_SDC=sdc/func_high.sdc REPORT=$(CLOCK_WORK)/$$case.rpt \
	    CASE=tests/cases/$$case.tcl $(CLOCK_TARGETS) \
	    openroad -exit -no_init -threads $(CHECK_THREADS) scripts/clock_check.tcl > $(CLOCK_WORK)/$$case.log 2>&1 \
	    || { tail -20 $(CLOCK_WORK)/$$case.log; exit 1; }; \
	  grep "^clock_check: " $(CLOCK_WORK)/$$case.log; \
	  if grep -q "latest clock pin is on the case's net" $(CLOCK_WORK)/$$case.log \
	      && grep -q "insertion .*MISS" $(CLOCK_WORK)/$$case.rpt; then \
	    echo "clock-check-case: the late pin of $$case was found, as it must be"; \
	  else echo "clock-check-case: FAIL, the late pin of $$case was not reported"; exit 1; fi; \
	done
	@rm -f $(CLOCK_WORK)/clock_forward_leaf.rpt
	@DEF=$(realpath $(CLOCK_CASE_DEF)) CORNER=slow MODE=func_high MODE_SDC=sdc/func_high.sdc \
	  REPORT=$(CLOCK_WORK)/clock_forward_leaf.rpt CASE=tests/cases/clock_forward_leaf.tcl $(CLOCK_TARGETS) \
	  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/clock_check.tcl > $(CLOCK_WORK)/clock_forward_leaf.log 2>&1 \
	  || { tail -20 $(CLOCK_WORK)/clock_forward_leaf.log; exit 1; }
	@grep "^clock_check: " $(CLOCK_WORK)/clock_forward_leaf.log
	@if grep -q "forward_lead .*MISS" $(CLOCK_WORK)/clock_forward_leaf.rpt; then \
	  echo "clock-check-case: the forwarded clock driver on a leaf net misses its lead, as it must"; \
	else echo "clock-check-case: FAIL, the forwarded clock driver on a leaf net passed"; exit 1; fi
	@rm -f $(CLOCK_WORK)/clock_gate_after_leaf.rpt
	@DEF=$(realpath $(CLOCK_CASE_DEF)) SPEF=$(if $(filter $(BUILD)/final.def,$(CLOCK_CASE_DEF)),$(call FINAL_SPEF,slow)) \
	  CORNER=slow MODE=func_high MODE_SDC=sdc/func_high.sdc \
	  REPORT=$(CLOCK_WORK)/clock_gate_after_leaf.rpt CASE=tests/cases/clock_gate_after_leaf.tcl $(CLOCK_TARGETS) \
	  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/clock_check.tcl > $(CLOCK_WORK)/clock_gate_after_leaf.log 2>&1 \
	  || { tail -20 $(CLOCK_WORK)/clock_gate_after_leaf.log; exit 1; }
	@grep "^clock_check: " $(CLOCK_WORK)/clock_gate_after_leaf.log
	@if grep -q "bar_insertion .*MISS" $(CLOCK_WORK)/clock_gate_after_leaf.rpt \
	    && grep -q "latest clock pin is on the case's net" $(CLOCK_WORK)/clock_gate_after_leaf.log; then \
	  echo "clock-check-case: a macro clock gate hung on a leaf after the tree breaks release 1.3's bar, as it must"; \
	else echo "clock-check-case: FAIL, a macro clock gate hung on a leaf after the tree kept release 1.3's bar"; exit 1; fi

# SLVT share of the standard cells in the latest layout
SLVT_LIMIT_PCT := 35

slvt-share: | check-layout
	python3 scripts/slvt_share.py $(CHECK_DEF_FILE) --limit $(SLVT_LIMIT_PCT)

# Three SLVT cells in five must be refused
slvt-share-case:
	@if python3 scripts/slvt_share.py tests/cases/slvt_heavy.def --limit $(SLVT_LIMIT_PCT); then \
	  echo "slvt-share-case: FAIL, the SLVT-heavy layout passed"; exit 1; \
	else echo "slvt-share-case: the SLVT-heavy layout was refused, as it must be"; fi
