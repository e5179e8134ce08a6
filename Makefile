# Deneb-DLT implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts groute route fix final views picture power-sources scan-shift clean-flow FORCE \
  ci signoff signoff-base release model model-test function early floorplan-check spare-spread four-state vt-share shift-timing register-skew eco-budget power-split

THREADS ?= 8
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
# The rerouting library serves only the routed repair and the ECO, so it stays out of the
# inputs that every stage shares
REROUTE := flow/lib/reroute.tcl
SETUP := flow/dlt/setup.tcl $(sort $(filter-out $(REROUTE),$(wildcard flow/lib/*.tcl)))
OPENROAD := openroad -no_splash -exit

# A stamp changes only when the content of its inputs does, so each stage
# reruns on a real change and never on a new date alone.
STAMP = tclsh flow/lib/stamp.tcl

synth: $(BUILD)/1_synth.v $(REPORTS)/synth_timing.rpt
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
groute: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
fix: $(BUILD)/5_3_fix.odb
final: $(BUILD)/6_final.gds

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
	  flow/scripts/scan_stitch.tcl flow/scripts/scan_enable.tcl flow/dlt/port_flops.tcl \
	  flow/scripts/spares.tcl flow/dlt/spares.tcl $(SETUP) $(SDC_FILES) -- THREADS=$(THREADS)

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# Clock tree and repair at both corners
$(BUILD)/cts.stamp: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_place.odb $(BUILD)/scan_chains.txt flow/scripts/cts.tcl flow/dlt/clock.tcl flow/scripts/scan_reorder.tcl flow/scripts/clock_report.tcl \
	  $(SETUP) $(SDC_FILES) -- THREADS=$(THREADS)

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

# Global routing with repair, which stops on any overflow
$(BUILD)/groute.stamp: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_cts.odb flow/scripts/groute.tcl $(SETUP) $(SDC_FILES) -- THREADS=$(THREADS)

$(BUILD)/5_1_grt.odb: $(BUILD)/groute.stamp
	$(OPENROAD) flow/scripts/groute.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

# Detailed routing, then fill
$(BUILD)/route.stamp: $(BUILD)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_1_grt.odb flow/scripts/route.tcl $(SETUP) $(SDC_FILES) -- THREADS=$(THREADS)

$(BUILD)/5_route.odb: $(BUILD)/route.stamp
	$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(LOGS)/5_route.log

# Timing and slew repair on the extracted routed block, routing only what changed
$(BUILD)/fix.stamp: $(BUILD)/5_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_route.odb flow/scripts/route_fix.tcl flow/dlt/skew_trim.tcl $(REROUTE) $(SETUP) $(SDC_FILES) -- THREADS=$(THREADS)

$(BUILD)/5_3_fix.odb: $(BUILD)/fix.stamp
	$(OPENROAD) flow/scripts/route_fix.tcl 2>&1 | tee $(LOGS)/5_3_fix.log

# Final database, netlist, GDS and picture
$(BUILD)/final.stamp: $(BUILD)/5_3_fix.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_3_fix.odb flow/scripts/final.tcl flow/scripts/final_modes.tcl flow/scripts/clock_report.tcl \
	  flow/scripts/stream_gds.py flow/scripts/layout_image.py $(SETUP) $(SDC_FILES) -- THREADS=$(THREADS)

$(BUILD)/6_final.gds: $(BUILD)/final.stamp
	$(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(LOGS)/6_final.log
	$(OPENROAD) flow/scripts/final_modes.tcl 2>&1 | tee $(LOGS)/6_final_modes.log

# IR feed points on the floorplan's M9 straps under the assumed bumps, generated into signoff/
power-sources: $(BUILD)/2_floorplan.odb
	DLT_ODB=$(BUILD)/2_floorplan.odb DLT_OUT=signoff/power_sources.toml \
	  openroad -no_splash -no_init -exit flow/scripts/power_sources.tcl

# Hand-off views: GDS, netlist, SPEF, abstract, timing models at SS and FF, constraints of both modes
views: $(BUILD)/views/dlt.lef eco-views metal-views

$(BUILD)/views.stamp: $(BUILD)/6_final.gds FORCE
	@$(STAMP) $@ $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/scripts/views.tcl $(SETUP) \
	  $(sort $(SDC_FILES) $(wildcard constraints/*/*.sdc)) -- THREADS=$(THREADS)

$(BUILD)/views/dlt.lef: $(BUILD)/views.stamp
	$(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOGS)/7_views.log
	cp $(BUILD)/6_final.gds $(BUILD)/views/dlt.gds
	cp $(BUILD)/6_final.v $(BUILD)/views/dlt.v
	cp $(BUILD)/6_final.spef $(BUILD)/views/dlt.spef
	@ls $(BUILD)/views

# Picture of the final block with the fill taken out, for the README
picture: $(BUILD)/6_final.gds
	$(OPENROAD) flow/scripts/readme_picture.tcl

# Scan shift through every chain of the final netlist, with every flop checked at its listed
# position, then a copy with one stage skipped, a chain list with two neighbours swapped and a
# list that names a flop the netlist lacks, which must all fail
scan-shift: $(BUILD)/6_final.gds
	tests/scan_shift/run $(BUILD)/6_final.v $(BUILD)/scan_chains_tree.txt
	@echo "scan shift: the copy with a skipped stage must fail"
	@if BUILD_DIR=$(BUILD)/broken tests/scan_shift/run --break tests/cases/scan_moved_si.txt \
	    $(BUILD)/6_final.v $(BUILD)/scan_chains_tree.txt > $(LOGS)/scan_shift_broken.log 2>&1; then \
	  echo "scan shift: FAIL, the broken copy passed"; exit 1; \
	fi
	@grep -E "[1-9][0-9]* flop mismatches" $(LOGS)/scan_shift_broken.log
	@echo "scan shift: the list with two members swapped must fail"
	@if BUILD_DIR=$(BUILD)/broken_list tests/scan_shift/run --break-list tests/cases/scan_swapped_members.txt \
	    $(BUILD)/6_final.v $(BUILD)/scan_chains_tree.txt > $(LOGS)/scan_shift_swapped.log 2>&1; then \
	  echo "scan shift: FAIL, the swapped list passed"; exit 1; \
	fi
	@grep -E "[1-9][0-9]* flop mismatches" $(LOGS)/scan_shift_swapped.log
	@echo "scan shift: the list with an unknown flop must fail"
	@if BUILD_DIR=$(BUILD)/broken_unknown tests/scan_shift/run --break-list tests/cases/scan_unknown_flop.txt \
	    $(BUILD)/6_final.v $(BUILD)/scan_chains_tree.txt > $(LOGS)/scan_shift_unknown.log 2>&1; then \
	  echo "scan shift: FAIL, the list with an unknown flop passed"; exit 1; \
	fi
	@grep -E "FAIL, [1-9][0-9]* listed flops missing" $(LOGS)/scan_shift_unknown.log

clean-flow:
	rm -rf $(BUILD)

# Testbench: sim, sim-one RUN=name
include tb/tb.mk

# I/O ECO revision: eco, eco-checks, eco-signoff, eco-views
include eco/eco.mk

# Metal revision, RTL and bench: metal-src, metal-sim, metal-cross
include eco/metal.mk

# Metal revision, layout: metal, metal-synth, metal-layers, metal-picture, metal-signoff, metal-views
include eco/metal_layout.mk

# Hand-off pages: docs RUN=name COMMIT=hash
include doc/docs.mk

# Murphi models (minutes, outside CI) and the reference model's unit tests
model:
	$(MAKE) -C model model

model-test:
	$(MAKE) -C model test PYTHON=/usr/bin/python3

# Sign-off groups that need only the sources
SIGNOFF := signoff run signoff/dlt.toml

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Constraints and taps of the placed block
early: $(BUILD)/3_place.odb
	$(SIGNOFF) --early $(BUILD)/3_place.odb --out build/signoff/early

# Floorplan, pin, layer and scan rules on the floorplan and the placed block
floorplan-check: $(BUILD)/3_place.odb
	DLT_ODB=$(BUILD)/2_floorplan.odb openroad -no_splash -no_init -exit flow/checks/floorplan_check.tcl
	DLT_ODB=$(BUILD)/3_place.odb openroad -no_splash -no_init -exit flow/checks/floorplan_check.tcl
	tests/floorplan/run_broken $(BUILD)/3_place.odb $(BUILD)/2_floorplan.odb

# Spare groups and flops within reach of every logic cell of the placed block, then on a copy
# with one group removed, which must fail. DLT_ODB=FILE checks another database, such as
# $(BUILD)/6_final.odb.
SPARE_ODB = $(if $(DLT_ODB),$(DLT_ODB),$(BUILD)/3_place.odb)

spare-spread: $(SPARE_ODB)
	DLT_ODB=$(SPARE_ODB) openroad -no_splash -no_init -exit flow/checks/spare_spread.tcl
	BUILD_DIR=$(BUILD) tests/spares/run_broken $(SPARE_ODB)

# Four-state reset run of the synthesized netlist, then on a copy with one reset removed,
# which must fail on evt0_ready
four-state: $(BUILD)/1_synth.v
	BUILD_DIR=$(BUILD) tests/four_state/run $(BUILD)/1_synth.v
	@echo "four state: the broken copy must fail"
	@if BUILD_DIR=$(BUILD)/broken tests/four_state/run --break tests/cases/four_state_ready_hold.sed \
	    $(BUILD)/1_synth.v > $(LOGS)/four_state_broken.log 2>&1; then \
	  echo "four state: FAIL, the broken copy passed"; exit 1; \
	fi
	@grep "run failed" $(LOGS)/four_state_broken.log | head -n 1
	@grep -q "evt0_ready unknown\|evt0_ready never rose" $(LOGS)/four_state_broken.log

# SLVT share of the placed instances, then on a copy swapped to SLVT
vt-share: $(BUILD)/3_place.odb
	DLT_ODB=$(BUILD)/3_place.odb openroad -no_splash -no_init -exit tests/netlist_checks/vt_share.tcl
	BUILD_DIR=$(BUILD) tests/netlist_checks/vt_share_broken $(BUILD)/3_place.odb

# Whole sign-off of the final block and the project's own checks on it, side by side with the
# I/O ECO revision and the metal revision, each built, signed off, checked and given its views in
# a chain of its own. A chain runs every step even when one before it fails, and the target fails
# if any step did. The three sign-off runs renew their figures in runs/signoff.csv, which you
# commit with the results.
SIGNOFF_LOGS := build/signoff/logs

# One sign-off run at a time. A run takes up to 12 GB, and three beside the ECO builds ran out of
# memory in run signoff-9, so the chains build side by side and queue for sign-off.
SIGNOFF_SLOT := flock build/signoff/.slot

signoff: $(BUILD)/6_final.gds $(BUILD)/views/dlt.lef
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "make signoff: base, I/O ECO and metal revision side by side, logs in $(SIGNOFF_LOGS)"
	@$(MAKE) --no-print-directory signoff-base > $(SIGNOFF_LOGS)/dlt.log 2>&1 & base=$$!; \
	$(MAKE) -k --no-print-directory eco-signoff eco-views > $(SIGNOFF_LOGS)/dlt_eco.log 2>&1 & eco=$$!; \
	$(MAKE) -k --no-print-directory metal-signoff metal-views > $(SIGNOFF_LOGS)/dlt_metal.log 2>&1 & metal=$$!; \
	failed=""; \
	wait $$base || failed="$$failed dlt"; \
	wait $$eco || failed="$$failed dlt_eco"; \
	wait $$metal || failed="$$failed dlt_metal"; \
	for name in dlt dlt_eco dlt_metal; do \
	  echo "make signoff: $$name, last lines of $(SIGNOFF_LOGS)/$$name.log"; \
	  grep -E "^SIGNOFF |^make [a-z-]+: " $(SIGNOFF_LOGS)/$$name.log || tail -n 20 $(SIGNOFF_LOGS)/$$name.log; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	if grep -q "^make signoff-base: open" $(SIGNOFF_LOGS)/dlt.log; then \
	  grep "^make signoff-base: open" $(SIGNOFF_LOGS)/dlt.log | sed 's/signoff-base/signoff/'; exit 0; \
	fi; \
	echo "make signoff: every step passed"

signoff-base: $(BUILD)/6_final.gds
	@failed=""; open=""; \
	mkdir -p build/signoff; \
	$(SIGNOFF_SLOT) $(SIGNOFF) -D build=$(BUILD) --record --out build/signoff/dlt || failed="$$failed signoff"; \
	$(MAKE) power-split || failed="$$failed power-split"; \
	$(MAKE) scan-shift || failed="$$failed scan-shift"; \
	BUILD_DIR=$(BUILD)/final_checks tests/four_state/run $(BUILD)/6_final.v || failed="$$failed four-state"; \
	DLT_ODB=$(BUILD)/6_final.odb openroad -no_splash -no_init -exit tests/netlist_checks/vt_share.tcl || failed="$$failed vt-share"; \
	DLT_ODB=$(BUILD)/6_final.odb openroad -no_splash -no_init -exit flow/checks/floorplan_check.tcl || failed="$$failed floorplan-check"; \
	DLT_ODB=$(BUILD)/6_final.odb openroad -no_splash -no_init -exit flow/checks/spare_spread.tcl || failed="$$failed spare-spread"; \
	$(MAKE) shift-timing || failed="$$failed shift-timing"; \
	if ! $(MAKE) register-skew; then \
	  if grep -q "^register_skew " signoff/pending; then open="$$open register-skew"; \
	  else failed="$$failed register-skew"; fi; \
	fi; \
	$(MAKE) eco-budget || failed="$$failed eco-budget"; \
	if [ -n "$$failed" ]; then echo "make signoff-base: failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "make signoff-base: open, listed in signoff/pending:$$open"; exit 0; fi; \
	echo "make signoff-base: every step passed"

# Power of the final block by clock cell class, from sign-off's table of each instance
power-split:
	DLT_ODB=$(BUILD)/6_final.odb DLT_POWER=build/signoff/dlt/power/instances.tsv DLT_OUT=$(REPORTS) \
	  $(OPENROAD) flow/scripts/power_split.tcl 2>&1 | tee $(LOGS)/power_split.log

# Shift timing of the final block with scan_en free, at SS and at FF, then on a copy with a
# clock gate cut from the tree, which must fail
shift-timing: $(BUILD)/6_final.gds
	DLT_ODB=$(BUILD)/6_final.odb DLT_SPEF=$(BUILD)/6_final.spef DLT_CORNER=SS \
	  $(OPENROAD) flow/checks/shift_timing.tcl 2>&1 | tee $(LOGS)/shift_timing_SS.log
	DLT_ODB=$(BUILD)/6_final.odb DLT_SPEF=$(BUILD)/6_final.spef DLT_CORNER=FF \
	  $(OPENROAD) flow/checks/shift_timing.tcl 2>&1 | tee $(LOGS)/shift_timing_FF.log
	BUILD_DIR=$(BUILD) tests/shift_timing/run_broken $(BUILD)/6_final.odb

# Register skew of the final block at SS against the specification's target, after a copy with
# one register clocked from the clk port has failed a 150 ps target, which the block itself meets
register-skew: $(BUILD)/6_final.gds
	BUILD_DIR=$(BUILD) DLT_SKEW_TARGET=150 tests/register_skew/run_broken $(BUILD)/6_final.odb
	DLT_ODB=$(BUILD)/6_final.odb DLT_SPEF=$(BUILD)/6_final.spef \
	  $(OPENROAD) flow/checks/register_skew.tcl 2>&1 | tee $(LOGS)/register_skew.log

# Event input and flush output paths at the I/O ECO's 500 ps budgets, then at 900 ps, which
# must fail
eco-budget: $(BUILD)/6_final.gds
	DLT_ODB=$(BUILD)/6_final.odb DLT_SPEF=$(BUILD)/6_final.spef \
	  $(OPENROAD) flow/checks/eco_budget.tcl 2>&1 | tee $(LOGS)/eco_budget.log
	@echo "eco budget: 900 ps budgets must fail"
	@if DLT_ODB=$(BUILD)/6_final.odb DLT_SPEF=$(BUILD)/6_final.spef DLT_EVENT_PS=900 DLT_FLUSH_PS=900 \
	    $(OPENROAD) flow/checks/eco_budget.tcl > $(LOGS)/eco_budget_900.log 2>&1; then \
	  echo "eco budget: FAIL, 900 ps budgets passed"; exit 1; \
	fi
	@grep "^eco budget:" $(LOGS)/eco_budget_900.log

# Continuous integration
ci: model-test function sim-three sim-three-mutant metal-sim metal-cross place floorplan-check spare-spread vt-share four-state early

# Release bars of the three revisions, one run at a time, against the figures committed in
# runs/signoff.csv
release:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(SIGNOFF_SLOT) $(SIGNOFF) -D build=$(BUILD) --release --out build/signoff/dlt_release \
	  > $(SIGNOFF_LOGS)/dlt_release.log 2>&1 & base=$$!; \
	$(SIGNOFF_SLOT) signoff run signoff/dlt_eco.toml -D build=$(ECO_BUILD) -D base=$(BUILD) --release --out build/signoff/dlt_eco_release \
	  > $(SIGNOFF_LOGS)/dlt_eco_release.log 2>&1 & eco=$$!; \
	$(SIGNOFF_SLOT) signoff run signoff/dlt_metal.toml -D build=$(METAL_BUILD) -D base=$(BUILD) --release --out build/signoff/dlt_metal_release \
	  > $(SIGNOFF_LOGS)/dlt_metal_release.log 2>&1 & metal=$$!; \
	failed=""; \
	wait $$base || failed="$$failed dlt"; \
	wait $$eco || failed="$$failed dlt_eco"; \
	wait $$metal || failed="$$failed dlt_metal"; \
	for name in dlt dlt_eco dlt_metal; do \
	  echo "make release: $$name, log $(SIGNOFF_LOGS)/$${name}_release.log"; \
	  grep -E "^SIGNOFF " $(SIGNOFF_LOGS)/$${name}_release.log || tail -n 20 $(SIGNOFF_LOGS)/$${name}_release.log; \
	done; \
	if [ -n "$$failed" ]; then echo "make release: failed:$$failed"; exit 1; fi; \
	echo "make release: the three revisions pass the release bars"
