# Deneb-DLT implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: synth floorplan place clean-flow FORCE

THREADS ?= 4
NUM_BANKS ?= $(shell echo 'source flow/dlt/setup.tcl; puts $$num_banks' | tclsh)
DESIGN_JSON ?= design.json
SDC_FILES ?= $(sort $(wildcard constraints/func/*.sdc))
PYTHON_EXE ?= python3
export THREADS NUM_BANKS DESIGN_JSON SDC_FILES PYTHON_EXE

BUILD ?= build/dlt
BUILD_DIR := $(BUILD)
export BUILD_DIR
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
RTL_FILES := $(shell tclsh flow/lib/design.tcl $(DESIGN_JSON) 2>/dev/null)
SETUP := flow/dlt/setup.tcl $(sort $(wildcard flow/lib/*.tcl))
OPENROAD := openroad -no_splash -exit

# A stamp changes only when the content of its inputs does, so each stage
# reruns on a real change and never on a new date alone.
STAMP = tclsh flow/lib/stamp.tcl

synth: $(BUILD)/1_synth.v $(REPORTS)/synth_timing.rpt
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

# Synthesis
$(BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) flow/scripts/synth.tcl $(SETUP) -- NUM_BANKS=$(NUM_BANKS)

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(LOGS)
	@echo "Synthesis of $(DESIGN_JSON), NUM_BANKS=$(NUM_BANKS), log $(LOGS)/1_synth.log"
	yosys -q -l $(LOGS)/1_synth.log -c flow/scripts/synth.tcl
	@grep -E "^ +[0-9]+ .* cells$$|Chip area" $(BUILD)/synth_stat.txt

$(BUILD)/synth_timing.stamp: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(BUILD)/1_synth.v flow/scripts/synth_timing.tcl $(SETUP) $(SDC_FILES)

$(REPORTS)/synth_timing.rpt: $(BUILD)/synth_timing.stamp
	$(OPENROAD) flow/scripts/synth_timing.tcl 2>&1 | tee $(LOGS)/1_synth_timing.log

# Floorplan, scan swap, pins and power grid
$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(BUILD)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
	  flow/dlt/floorplan.tcl flow/dlt/pins.tcl flow/dlt/pdn.tcl $(SETUP) $(SDC_FILES)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# Global and detailed placement
$(BUILD)/place.stamp: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/2_floorplan.odb flow/scripts/place.tcl flow/scripts/layout_image.py \
	  $(SETUP) $(SDC_FILES) -- THREADS=$(THREADS)

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(LOGS)/3_place.log

clean-flow:
	rm -rf $(BUILD)
