# Pectolite-SDE build

DESIGN := pectolite_sde
BUILD := build/$(DESIGN)
FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME

RTL_FILES ?= rtl/sde_pkg.sv $(filter-out rtl/sde_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC ?= sdc/func_high.sdc
SITES ?=

# Outline targets
OUTLINE_UTILIZATION := 0.60
KEEPOUT_SIZE := 40

.PHONY: all synth place check check-cases clean
all: place check

synth: $(BUILD)/synth.v
place: $(BUILD)/placed.def runs/placed.png

# Record the content of each stage's inputs, so that a stage runs again
# only when that content changes
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) $(SYNTH_INPUTS),SITES=$(SITES))

$(BUILD)/flow.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(SDC) flow/*.tcl flow/config.mk $(FLOW_INPUTS),$(OUTLINE_UTILIZATION) $(KEEPOUT_SIZE) $(NUM_CORES))

include tools/tools.mk

# Picture of the placed layout
runs/placed.png: $(BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# Floorplan and scan checks of the placed design
check: $(BUILD)/placed.def
	python3 scripts/check_layout.py --def $< --config flow/config.mk --keepout $(KEEPOUT_SIZE) \
	  --utilization $(OUTLINE_UTILIZATION)

# The check must reject a layout with a macro turned and a cell in the keep-out
check-cases:
	@if python3 scripts/check_layout.py --def tests/cases/bad_layout.def --config flow/config.mk \
	    --keepout $(KEEPOUT_SIZE) --utilization $(OUTLINE_UTILIZATION); then \
	  echo "check_layout passed a bad layout"; exit 1; \
	else \
	  echo "check_layout rejected the bad layout, as it must"; \
	fi

clean:
	rm -rf $(BUILD)

FORCE:
