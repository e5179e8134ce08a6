# Deneb-DLT hand-off pages

.PHONY: docs

DOCS ?= doc
SIGNOFF_BASE_REPORT ?= build/signoff/dlt/report.json
SIGNOFF_ECO_REPORT ?= build/signoff/dlt_eco/report.json
SIGNOFF_METAL_REPORT ?= build/signoff/dlt_metal/report.json

# Pin map of the base and the ECO, timing summary of all three revisions and the base's worst
# paths (runs/paths.rst, BLOCK names the flow run of the final block), then the pin map and the
# summary on broken inputs, which must fail. The databases are not prerequisites, so that this target never
# starts the flow.
docs:
	@test -n "$(RUN)" || { echo "make docs: set RUN to the name of the sign-off run"; exit 1; }
	@test -n "$(COMMIT)" || { echo "make docs: set COMMIT to the commit that the run built"; exit 1; }
	@test -n "$(BLOCK)" || { echo "make docs: set BLOCK to the flow run of the final block"; exit 1; }
	DLT_BASE_ODB=$(BUILD)/6_final.odb DLT_ECO_ODB=$(ECO_BUILD)/6_final.odb DLT_PIN_MAP=$(DOCS)/pin_map.rst \
	  openroad -no_splash -no_init -exit flow/scripts/pin_map.tcl
	python3 flow/scripts/timing_summary.py --run "$(RUN)" --commit "$(COMMIT)" --out $(DOCS)/timing_ir.rst \
	  $(SIGNOFF_BASE_REPORT) $(SIGNOFF_ECO_REPORT) $(SIGNOFF_METAL_REPORT)
	python3 flow/scripts/path_excerpts.py --run "$(RUN)" --commit "$(COMMIT)" --block "$(BLOCK)" \
	  --timing $(dir $(SIGNOFF_BASE_REPORT))timing/func --out runs/paths.rst
	BUILD_DIR=$(BUILD) tests/docs/run_broken $(BUILD)/6_final.odb $(SIGNOFF_BASE_REPORT)
