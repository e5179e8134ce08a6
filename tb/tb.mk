# Testbench build and runs

# Keep the including Makefile's default goal.
TB_SAVED_GOAL := $(.DEFAULT_GOAL)

TB_DIR := build/tb
TB_OBJ := $(TB_DIR)/obj
TB_BIN := $(TB_OBJ)/Vdlt_tb
TB_LOGS := $(TB_DIR)/logs
TB_PERIOD_NS := 1.0

TB_RUNS := workload latency model directed ring core_reset hot_zero flush_stress hint_drops victim_ties fairness config

TB_RTL := rtl/dlt_pkg.sv $(filter-out rtl/dlt_pkg.sv,$(wildcard rtl/*.sv))
TB_MODELS := tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
TB_SOURCES := tb/dlt_tb_model_pkg.sv tb/dlt_tb.sv

# Verilator's own trailer follows $finish, so the verdict is the last line before it.
TB_VERDICT = sed -n '/^- .*Verilog \$$finish/q;/^- S i m u l/q;p' $(TB_LOGS)/$$run.log | tail -n 1

.PHONY: sim sim-one sim-build sim-three sim-three-mutant

sim-build: $(TB_BIN)

$(TB_BIN): $(TB_RTL) $(TB_MODELS) $(TB_SOURCES) tb/tb.mk
	@mkdir -p $(TB_DIR)
	@echo "verilator: building dlt_tb"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS -O1 \
	  --top-module dlt_tb --Mdir $(TB_OBJ) \
	  $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) > $(TB_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(TB_DIR)/build.log; exit 1; }

sim: $(TB_BIN)
	@mkdir -p $(TB_LOGS)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BIN) +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_LOGS)/$$run.log 2>&1; code=$$?; \
	  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	  if [ $$code -eq 0 ] && [ "$$($(TB_VERDICT))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(TB_LOGS)/$$run.log; then \
	    echo "PASS  $$run  $$seconds s"; \
	  else \
	    echo "FAIL  $$run  $$seconds s  ($(TB_LOGS)/$$run.log)"; failed=$$((failed + 1)); \
	  fi; \
	  grep "^FIGURE" $(TB_LOGS)/$$run.log | sed 's/^/      /'; \
	done; \
	echo "$$failed failed, $$(echo "$$total_start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}') s in total"; \
	test $$failed -eq 0

sim-one: $(TB_BIN)
	@test -n "$(RUN)" || { echo "usage: make sim-one RUN=<name>, one of: $(TB_RUNS)"; exit 1; }
	@mkdir -p $(TB_LOGS)
	@run=$(RUN); $(TB_BIN) +test=$$run +period_ns=$(TB_PERIOD_NS) 2>&1 | tee $(TB_LOGS)/$$run.log; \
	test "$$($(TB_VERDICT))" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(TB_LOGS)/$$run.log

# The twelve runs on a three-bank build: a copy of rtl/ with the default of NUM_BANKS set to 3
sim-three:
	BUILD_DIR=$(TB_DIR)_three tests/three_banks/run

# The same runs on a three-bank copy whose page residue takes one bit of each base-4 digit,
# which must fail with flushes of pages that no write set
sim-three-mutant:
	BUILD_DIR=$(TB_DIR)_three_mutant tests/three_banks/run --mutant tests/cases/mutant_ingress_mod3.sed \
	  dlt_ingress_mod3.sv 'flush of page [0-9a-f]+ line [0-9]+, which no accepted write set'

.DEFAULT_GOAL := $(TB_SAVED_GOAL)
