# Deneb-DLT metal revision layout

METAL_LOGS := $(METAL_BUILD)/logs
METAL_REPORTS := $(METAL_BUILD)/reports
METAL_DESIGN_JSON := $(METAL_BUILD)/design.json
METAL_SYNTH := $(METAL_BUILD)/synth
METAL_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
METAL_CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# Sign-off takes twelve runs at most and the patched bench has thirteen. Its fairness run, which
# has nothing to do with hints, is left to make metal-sim.
METAL_SIGNOFF_DROP ?= fairness

# Wires and vias above this layer should not change. The record lists them, and fails on them
# too with METAL_LAYER_FLAGS=--fail-above.
METAL_TOP_LAYER ?= M5
METAL_LAYER_FLAGS ?=

.PHONY: metal metal-synth metal-layers metal-picture metal-signoff metal-views

metal: $(METAL_BUILD)/6_final.gds

# Design description of the patched copy, for synthesis and sign-off
$(METAL_DESIGN_JSON): $(METAL_SRC)/patched.stamp eco/metal_design.py $(DESIGN_JSON)
	python3 eco/metal_design.py $(DESIGN_JSON) $(METAL_SRC) $@ $(addprefix --drop-run ,$(METAL_SIGNOFF_DROP))

# Synthesis of the patched RTL with the base's script, the reference for equivalence
metal-synth: $(METAL_SYNTH)/1_synth.v

$(METAL_SYNTH)/synth.stamp: $(METAL_DESIGN_JSON) FORCE
	@$(STAMP) $@ $(METAL_DESIGN_JSON) $(METAL_RTL) flow/scripts/synth.tcl $(SETUP) -- NUM_BANKS=$(NUM_BANKS)

$(METAL_SYNTH)/1_synth.v: $(METAL_SYNTH)/synth.stamp
	@mkdir -p $(METAL_SYNTH)/logs
	@echo "metal: synthesis of $(METAL_DESIGN_JSON), log $(METAL_SYNTH)/logs/1_synth.log"
	DESIGN_JSON=$(METAL_DESIGN_JSON) BUILD_DIR=$(METAL_SYNTH) yosys -q -l $(METAL_SYNTH)/logs/1_synth.log -c flow/scripts/synth.tcl
	@grep -E "^ +[0-9]+ .* cells$$|Chip area" $(METAL_SYNTH)/synth_stat.txt

# Spare cells wired into the base's routed block, and the changed nets routed again. The base is
# read as a file, so that a base copied from elsewhere is never built again here.
$(METAL_BUILD)/layout.stamp: FORCE
	@for file in 6_final.odb 6_final.spef 6_final.v; do \
	  test -f $(BUILD)/$$file || { echo "metal: FAIL, no $(BUILD)/$$file, build the base with make final"; exit 1; }; \
	done
	@$(STAMP) $@ $(BUILD)/6_final.odb $(BUILD)/6_final.spef eco/metal_eco.tcl eco/metal_eco_lib.tcl \
	  eco/metal_timing.tcl $(REROUTE) flow/scripts/stream_gds.py $(SETUP) $(SDC_FILES) -- THREADS=$(THREADS)

# A pin that the detailed router finds without an access point stops the session, which names
# its net in metal_access_nets.txt. The next session routes that net again too, up to three times.
$(METAL_BUILD)/6_final.gds: $(METAL_BUILD)/layout.stamp
	@mkdir -p $(METAL_LOGS)
	@rm -f $(METAL_BUILD)/metal_access_nets.txt
	@for attempt in 1 2 3; do \
	  echo "metal: ECO session $$attempt, log $(METAL_LOGS)/6_metal.log"; \
	  if BUILD_DIR=$(METAL_BUILD) DLT_BASE=$(BUILD) $(OPENROAD) eco/metal_eco.tcl > $(METAL_LOGS)/6_metal.log 2>&1; then \
	    grep "^metal ECO: [0-9]" $(METAL_LOGS)/6_metal.log; break; \
	  fi; \
	  tail -n 5 $(METAL_LOGS)/6_metal.log; \
	  if [ $$attempt = 3 ] || ! grep -q "run again to route their nets too" $(METAL_LOGS)/6_metal.log; then exit 1; fi; \
	done
	BUILD_DIR=$(METAL_BUILD) $(OPENROAD) eco/metal_timing.tcl 2>&1 | tee $(METAL_LOGS)/6_metal_timing.log

# Layers, nets and spare cells that changed since the base, then the record on a copy with one
# filler moved, which must fail
metal-layers: $(METAL_REPORTS)/metal_layers.rpt

$(METAL_BUILD)/layers.stamp: $(METAL_BUILD)/6_final.gds FORCE
	@$(STAMP) $@ $(BUILD)/6_final.odb $(METAL_BUILD)/6_final.def eco/metal_layers.py eco/metal_base_def.tcl \
	  tests/cases/metal_moved_filler.awk -- TOP_LAYER=$(METAL_TOP_LAYER) FLAGS=$(METAL_LAYER_FLAGS)

$(METAL_REPORTS)/metal_layers.rpt: $(METAL_BUILD)/layers.stamp
	@mkdir -p $(METAL_REPORTS)
	DLT_ODB=$(BUILD)/6_final.odb DLT_DEF=$(METAL_BUILD)/base.def \
	  openroad -no_splash -no_init -exit eco/metal_base_def.tcl > $(METAL_LOGS)/base_def.log 2>&1 \
	  || { tail -n 20 $(METAL_LOGS)/base_def.log; exit 1; }
	python3 eco/metal_layers.py $(METAL_BUILD)/base.def $(METAL_BUILD)/6_final.def --lef $(METAL_TECH_LEF) \
	  --top-layer $(METAL_TOP_LAYER) $(METAL_LAYER_FLAGS) --report $(METAL_REPORTS)/metal_layers.rpt.tmp --figures $(METAL_REPORTS)/metal_figures.txt
	@echo "metal layers: the record must fail on a copy with one filler moved"
	@awk -f tests/cases/metal_moved_filler.awk $(METAL_BUILD)/6_final.def > $(METAL_BUILD)/moved_filler.def
	@if cmp -s $(METAL_BUILD)/6_final.def $(METAL_BUILD)/moved_filler.def; then \
	  echo "metal layers: FAIL, tests/cases/metal_moved_filler.awk changed nothing"; exit 1; \
	fi
	@if python3 eco/metal_layers.py $(METAL_BUILD)/base.def $(METAL_BUILD)/moved_filler.def --lef $(METAL_TECH_LEF) \
	    --top-layer $(METAL_TOP_LAYER) --report $(METAL_BUILD)/moved_filler.rpt --figures $(METAL_BUILD)/moved_filler.txt \
	    > $(METAL_LOGS)/moved_filler.log 2>&1; then \
	  echo "metal layers: FAIL, the copy with a moved filler passed"; exit 1; \
	fi
	@grep "FAIL, 1 cells" $(METAL_LOGS)/moved_filler.log
	@mv $(METAL_REPORTS)/metal_layers.rpt.tmp $@

# Picture of the spare cells used and the wires of the nets with new connections, for the run
# record
metal-picture: $(METAL_REPORTS)/metal_layers.rpt
	$(PYTHON_EXE) eco/metal_picture.py $(METAL_BUILD)/6_final.def $(METAL_BUILD)/metal_layout.png \
	  $(METAL_CELL_LEFS) --record $(METAL_REPORTS)/metal_layers.rpt

# Whole sign-off of the revision and its layer record, with the gate-level cross-checks beside
# them: the patched bench must fail on the base's final netlist in hints_off, and the locked bench
# on the revision's final netlist in hot_zero. Every step runs even when one before it fails.
METAL_GL_SECONDS ?= 3000
METAL_GL_LOG := $(METAL_BUILD)_gl/cross.log

metal-signoff: $(METAL_BUILD)/6_final.gds $(METAL_SYNTH)/1_synth.v
	@mkdir -p $(METAL_BUILD)_gl
	@echo "metal signoff: gate-level cross-checks in the background, log $(METAL_GL_LOG)"
	@failed=""; \
	$(MAKE) --no-print-directory metal-cross METAL_BUILD=$(METAL_BUILD)_gl NETLIST=$(METAL_BUILD)/6_final.v \
	  BASE_NETLIST=$(BUILD)/6_final.v METAL_PATCHED_RUNS=hints_off METAL_LOCKED_RUNS=hot_zero \
	  METAL_RUN_SECONDS=$(METAL_GL_SECONDS) > $(METAL_GL_LOG) 2>&1 & \
	cross=$$!; \
	mkdir -p build/signoff; \
	$(SIGNOFF_SLOT) signoff run signoff/dlt_metal.toml -D build=$(METAL_BUILD) -D base=$(BUILD) --record --out build/signoff/dlt_metal \
	  || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory metal-layers || failed="$$failed metal-layers"; \
	echo "metal signoff: waiting for the gate-level cross-checks"; \
	wait $$cross || failed="$$failed metal-cross"; \
	cat $(METAL_GL_LOG); \
	if [ -n "$$failed" ]; then echo "make metal-signoff: failed:$$failed"; exit 1; fi; \
	echo "make metal-signoff: every step passed"

# Hand-off views of the revision, as for the base
metal-views: $(METAL_BUILD)/views/dlt.lef

$(METAL_BUILD)/views.stamp: $(METAL_BUILD)/6_final.gds FORCE
	@$(STAMP) $@ $(METAL_BUILD)/6_final.odb $(METAL_BUILD)/6_final.spef flow/scripts/views.tcl $(SETUP) \
	  $(sort $(SDC_FILES) $(wildcard constraints/*/*.sdc)) -- THREADS=$(THREADS)

$(METAL_BUILD)/views/dlt.lef: $(METAL_BUILD)/views.stamp
	BUILD_DIR=$(METAL_BUILD) $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(METAL_LOGS)/7_views.log
	cp $(METAL_BUILD)/6_final.gds $(METAL_BUILD)/views/dlt.gds
	cp $(METAL_BUILD)/6_final.v $(METAL_BUILD)/views/dlt.v
	cp $(METAL_BUILD)/6_final.spef $(METAL_BUILD)/views/dlt.spef
	@ls $(METAL_BUILD)/views
