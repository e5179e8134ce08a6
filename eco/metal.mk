# Deneb-DLT metal revision

METAL_BUILD ?= build/dlt_metal
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := eco/metal/hint_gate.patch eco/metal/reference_model.patch eco/metal/bench.patch \
  eco/metal/python_model.patch
METAL_BASE_SOURCES := $(TB_RTL) $(wildcard tb/*.sv tb/*.mk tb/models/*.sv model/*.py model/Makefile)

# Design of each side: the RTL, or a netlist with the kit's cell models in its place
METAL_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(TB_RTL))
METAL_CELLS := $(METAL_BUILD)/cells.v
METAL_DESIGN ?= $(if $(NETLIST),$(NETLIST) $(METAL_CELLS),$(METAL_RTL))
BASE_DESIGN ?= $(if $(BASE_NETLIST),$(BASE_NETLIST) $(METAL_CELLS),$(TB_RTL))

# Runs of each bench, by default all of them, and the compile flags. A netlist runs several
# hundred times slower than the RTL, so you may name fewer runs and raise METAL_RUN_SECONDS there.
METAL_PATCHED_RUNS ?=
METAL_LOCKED_RUNS ?= $(TB_RUNS)
METAL_CFLAGS ?= -O0
export METAL_RUN_SECONDS

# Messages of the expected failures
METAL_LOCKED_RUN := hot_zero
METAL_LOCKED_MESSAGE := resident pages never hinted in a full scan pass
METAL_BASE_RUN := hints_off
METAL_BASE_MESSAGE := with the hot threshold at 0, more than the

.PHONY: metal-src metal-sim metal-cross metal-cross-builds

metal-src: $(METAL_SRC)/patched.stamp

# Copy the sources and patch them, then check that a stale patch is refused
$(METAL_SRC)/patched.stamp: $(METAL_PATCHES) $(METAL_BASE_SOURCES) eco/metal/apply_patches tests/cases/metal_stale.patch
	@rm -rf $(METAL_SRC) $(METAL_BUILD)/stale
	@mkdir -p $(METAL_SRC)
	@echo "metal: copying rtl/, tb/ and model/ to $(METAL_SRC)"
	@cp -r rtl tb model $(METAL_SRC)/
	@eco/metal/apply_patches $(METAL_SRC) $(METAL_PATCHES)
	@echo "metal: tests/cases/metal_stale.patch must not apply"
	@mkdir -p $(METAL_BUILD)/stale
	@cp -r rtl $(METAL_BUILD)/stale/
	@if eco/metal/apply_patches $(METAL_BUILD)/stale tests/cases/metal_stale.patch > $(METAL_BUILD)/stale.log 2>&1; then \
	  echo "metal: FAIL, the stale patch applied"; exit 1; \
	fi
	@grep "^metal patches: FAIL" $(METAL_BUILD)/stale.log
	@touch $@

# Copy the kit's RVT models for each Vt as tests/scan_shift/run does, with the clock gate from
# the testbench models
$(METAL_CELLS):
	@test -d "$(FLOW_HOME)/platforms/asap7/verilog/stdcell" || { echo "metal: FAIL, FLOW_HOME has no ASAP7 cell models"; exit 1; }
	@mkdir -p $(@D)
	@echo "metal: preparing cell models in $@"
	@cells=$(FLOW_HOME)/platforms/asap7/verilog/stdcell; : > $@.tmp; \
	for vt in R L SL; do \
	  cat $$cells/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v $$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	          -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' \
	    | awk -v skip="ICGx1_ASAP7_75t_R" '$$1 == "module" && index($$2, skip) == 1 {drop = 1} !drop {print} drop && $$1 == "endmodule" {drop = 0}' \
	    >> $@.tmp; \
	done; \
	mv $@.tmp $@

# Files of a bench, in the order Verilator reads them
metal_bench = $(addprefix $(1)/,models/fakeram_256x128.sv models/ICGx1_ASAP7_75t_R.sv dlt_tb_model_pkg.sv dlt_tb.sv)

# Build a bench: directory, design files, testbench folder. The bench's main coroutine takes
# about three minutes to compile at -O1 and the RTL runs are short, so the builds use -O0.
define metal_verilate
	@echo "metal: building $(1) from $(3)/dlt_tb.sv and $(words $(2)) design files, log $(1)/build.log"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS $(METAL_CFLAGS) \
	  --top-module dlt_tb --Mdir $(1)/obj $(wordlist 1,2,$(call metal_bench,$(3))) $(2) \
	  $(wordlist 3,4,$(call metal_bench,$(3))) > $(1)/build.log 2>&1 \
	  || { tail -n 40 $(1)/build.log; exit 1; }
	@touch $(1)/obj/Vdlt_tb
endef

# Stamp the files of each build, so that it reruns when their content or their list changes
METAL_CELLS_NEEDED := $(filter $(METAL_CELLS),$(METAL_DESIGN) $(BASE_DESIGN))
METAL_BROKEN_RTL := $(patsubst $(METAL_SRC)/%,$(METAL_BUILD)/broken/%,$(METAL_RTL))

$(METAL_BUILD)/sim/inputs.stamp: $(METAL_SRC)/patched.stamp $(METAL_CELLS_NEEDED) FORCE
	@$(STAMP) $@ $(METAL_DESIGN) $(call metal_bench,$(METAL_SRC)/tb) -- CFLAGS=$(METAL_CFLAGS)

$(METAL_BUILD)/locked/inputs.stamp: $(METAL_SRC)/patched.stamp $(METAL_CELLS_NEEDED) FORCE
	@$(STAMP) $@ $(METAL_DESIGN) $(call metal_bench,tb) -- CFLAGS=$(METAL_CFLAGS)

$(METAL_BUILD)/base/inputs.stamp: $(METAL_SRC)/patched.stamp $(METAL_CELLS_NEEDED) FORCE
	@$(STAMP) $@ $(BASE_DESIGN) $(call metal_bench,$(METAL_SRC)/tb) -- CFLAGS=$(METAL_CFLAGS)

# Take the gate out of a copy of the patched RTL, which the first cross-check must refuse
$(METAL_BUILD)/broken/inputs.stamp: $(METAL_SRC)/patched.stamp tests/cases/metal_gate_removed.sed FORCE
	@rm -rf $(METAL_BUILD)/broken/rtl
	@mkdir -p $(METAL_BUILD)/broken
	@cp -r $(METAL_SRC)/rtl $(METAL_BUILD)/broken/rtl
	@sed -f tests/cases/metal_gate_removed.sed $(METAL_SRC)/rtl/dlt_bank.sv > $(METAL_BUILD)/broken/rtl/dlt_bank.sv
	@changed=$$(diff $(METAL_SRC)/rtl/dlt_bank.sv $(METAL_BUILD)/broken/rtl/dlt_bank.sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then \
	  echo "metal: FAIL, tests/cases/metal_gate_removed.sed changed $$changed lines instead of one"; exit 1; \
	fi
	@$(STAMP) $@ $(METAL_BROKEN_RTL) $(call metal_bench,tb) -- CFLAGS=$(METAL_CFLAGS)

# Patched bench on the patched design
$(METAL_BUILD)/sim/obj/Vdlt_tb: $(METAL_BUILD)/sim/inputs.stamp
	$(call metal_verilate,$(METAL_BUILD)/sim,$(METAL_DESIGN),$(METAL_SRC)/tb)

# Locked bench on the patched design
$(METAL_BUILD)/locked/obj/Vdlt_tb: $(METAL_BUILD)/locked/inputs.stamp
	$(call metal_verilate,$(METAL_BUILD)/locked,$(METAL_DESIGN),tb)

# Patched bench on the base design
$(METAL_BUILD)/base/obj/Vdlt_tb: $(METAL_BUILD)/base/inputs.stamp
	$(call metal_verilate,$(METAL_BUILD)/base,$(BASE_DESIGN),$(METAL_SRC)/tb)

# Locked bench on the copy without the gate
$(METAL_BUILD)/broken/obj/Vdlt_tb: $(METAL_BUILD)/broken/inputs.stamp
	$(call metal_verilate,$(METAL_BUILD)/broken,$(METAL_BROKEN_RTL),tb)

# Python model's unit tests, then every run of the patched bench
metal-sim: $(METAL_BUILD)/sim/obj/Vdlt_tb
	@echo "metal sim: unit tests of the patched Python model, log $(METAL_BUILD)/model_test.log"
	@$(MAKE) --no-print-directory -C $(METAL_SRC)/model test PYTHON=/usr/bin/python3 > $(METAL_BUILD)/model_test.log 2>&1 \
	  || { tail -n 30 $(METAL_BUILD)/model_test.log; echo "metal sim: FAIL, model unit tests"; exit 1; }
	@grep -E "^(Ran|OK)" $(METAL_BUILD)/model_test.log | sed 's/^/      /'
	@echo "metal sim: patched bench on $(if $(NETLIST),$(NETLIST),the patched RTL)"
	@runs="$(METAL_PATCHED_RUNS)"; [ -n "$$runs" ] || runs=$$(sed -n 's/^TB_RUNS := //p' $(METAL_SRC)/tb/tb.mk); \
	eco/metal/bench_runs "metal sim" $< $(METAL_BUILD)/sim/logs $$runs

# The three builds are independent and each is mostly one long compile, so they run side by side.
metal-cross-builds: $(METAL_BUILD)/locked/obj/Vdlt_tb $(METAL_BUILD)/base/obj/Vdlt_tb $(if $(NETLIST),,$(METAL_BUILD)/broken/obj/Vdlt_tb)

# Both cross-checks side by side, then the first on the broken copy. Each step runs even when one
# before it fails, and the target fails if any did.
metal-cross: $(METAL_SRC)/patched.stamp
	@$(MAKE) --no-print-directory -j 3 metal-cross-builds
	@echo "metal cross: a run whose first error is another one must not count, tests/cases/metal_other_error.sh"
	@mkdir -p $(METAL_BUILD)/other_error
	@if eco/metal/bench_runs --expect-fail hints_off "$(METAL_BASE_MESSAGE)" "metal cross, other error first" \
	    tests/cases/metal_other_error.sh $(METAL_BUILD)/other_error hints_off > $(METAL_BUILD)/other_error.log 2>&1; then \
	  cat $(METAL_BUILD)/other_error.log; echo "metal cross: FAIL, a run with another error first counted"; exit 1; \
	fi
	@sed 's/^/  /' $(METAL_BUILD)/other_error.log
	@failed=""; \
	runs="$(METAL_PATCHED_RUNS)"; [ -n "$$runs" ] || runs=$$(sed -n 's/^TB_RUNS := //p' $(METAL_SRC)/tb/tb.mk); \
	echo "metal cross: locked bench on $(if $(NETLIST),$(NETLIST),the patched RTL), $(METAL_LOCKED_RUN) must fail, log $(METAL_BUILD)/locked.log"; \
	eco/metal/bench_runs --expect-fail $(METAL_LOCKED_RUN) "$(METAL_LOCKED_MESSAGE)" "metal cross, locked bench" \
	  $(METAL_BUILD)/locked/obj/Vdlt_tb $(METAL_BUILD)/locked/logs $(METAL_LOCKED_RUNS) > $(METAL_BUILD)/locked.log 2>&1 & \
	locked=$$!; \
	echo "metal cross: patched bench on $(if $(BASE_NETLIST),$(BASE_NETLIST),the base RTL), $(METAL_BASE_RUN) must fail, log $(METAL_BUILD)/base.log"; \
	eco/metal/bench_runs --expect-fail $(METAL_BASE_RUN) "$(METAL_BASE_MESSAGE)" "metal cross, base design" \
	  $(METAL_BUILD)/base/obj/Vdlt_tb $(METAL_BUILD)/base/logs $$runs > $(METAL_BUILD)/base.log 2>&1 & \
	base=$$!; \
	wait $$locked || failed="$$failed locked-bench"; \
	wait $$base || failed="$$failed base-design"; \
	sed 's/^/  /' $(METAL_BUILD)/locked.log $(METAL_BUILD)/base.log; \
	if [ -z "$(NETLIST)" ]; then \
	  echo "metal cross: the first cross-check must refuse the patched RTL with the gate taken out"; \
	  if eco/metal/bench_runs --expect-fail $(METAL_LOCKED_RUN) "$(METAL_LOCKED_MESSAGE)" "metal cross, gate removed" \
	      $(METAL_BUILD)/broken/obj/Vdlt_tb $(METAL_BUILD)/broken/logs $(METAL_LOCKED_RUN) > $(METAL_BUILD)/broken.log 2>&1; then \
	    cat $(METAL_BUILD)/broken.log; echo "metal cross: FAIL, the cross-check passed the RTL without the gate"; \
	    failed="$$failed gate-removed"; \
	  else \
	    sed 's/^/  /' $(METAL_BUILD)/broken.log; \
	  fi; \
	fi; \
	if [ -n "$$failed" ]; then echo "make metal-cross: failed:$$failed"; exit 1; fi; \
	echo "make metal-cross: both cross-checks failed where they must"
