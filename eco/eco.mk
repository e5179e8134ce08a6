# Deneb-DLT I/O ECO

ECO_BUILD ?= build/dlt_eco
ECO_LOGS := $(ECO_BUILD)/logs
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_SDC_FILES := $(sort $(wildcard constraints/eco/func/*.sdc))

.PHONY: eco eco-checks eco-signoff eco-views

eco: $(ECO_BUILD)/6_final.gds

# ECO on the base's final database: pins, repair, routing of the changed nets, fill, views
$(ECO_BUILD)/eco.stamp: $(BUILD)/6_final.gds FORCE
	@$(STAMP) $@ $(BUILD)/6_final.odb $(BUILD)/6_final.spef eco/eco.tcl eco/eco_lib.tcl eco/eco_timing.tcl $(REROUTE) \
	  flow/scripts/stream_gds.py flow/scripts/layout_image.py $(SETUP) $(ECO_SDC_FILES) -- THREADS=$(THREADS)

# The detailed router keeps its design from one detailed_route to the next in a session, and
# violations left by the first are never cleared. So a session that stops with "run again" (a
# pin without access point, or violations left) is followed by a new one, which routes the nets
# named in eco_reroute_nets.txt again from the start. At most three sessions run.
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/eco.stamp
	@mkdir -p $(ECO_LOGS)
	@rm -f $(ECO_BUILD)/eco_reroute_nets.txt
	@for session in 1 2 3; do \
	  echo "eco: session $$session, log $(ECO_LOGS)/6_eco.log"; \
	  if BUILD_DIR=$(ECO_BUILD) DLT_BASE=$(BUILD) SDC_FILES="$(ECO_SDC_FILES)" \
	      $(OPENROAD) eco/eco.tcl 2>&1 | tee $(ECO_LOGS)/6_eco.log; then \
	    break; \
	  fi; \
	  cp $(ECO_LOGS)/6_eco.log $(ECO_LOGS)/6_eco_session$$session.log; \
	  if [ $$session = 3 ] || ! grep -q "run again to route" $(ECO_LOGS)/6_eco.log; then exit 1; fi; \
	done
	BUILD_DIR=$(ECO_BUILD) SDC_FILES="$(ECO_SDC_FILES)" \
	  $(OPENROAD) eco/eco_timing.tcl 2>&1 | tee $(ECO_LOGS)/6_eco_timing.log

# Hand-off views of the ECO. views.tcl reads the mode constraints from constraints/MODE, so the
# two mode sessions run again on constraints/eco/MODE and their SDC replaces the base's.
eco-views: $(ECO_BUILD)/views/dlt.lef

$(ECO_BUILD)/views.stamp: $(ECO_BUILD)/6_final.gds FORCE
	@$(STAMP) $@ $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef flow/scripts/views.tcl $(SETUP) \
	  $(sort $(wildcard constraints/eco/*/*.sdc)) -- THREADS=$(THREADS)

$(ECO_BUILD)/views/dlt.lef: $(ECO_BUILD)/views.stamp
	BUILD_DIR=$(ECO_BUILD) SDC_FILES="$(ECO_SDC_FILES)" \
	  $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(ECO_LOGS)/7_views.log
	@mkdir -p $(ECO_BUILD)/views/dlt_eco
	for mode in func shift; do \
	  BUILD_DIR=$(ECO_BUILD) DLT_MODE=eco/$$mode $(OPENROAD) flow/scripts/views.tcl \
	    > $(ECO_LOGS)/views_eco_$$mode.log 2>&1 || { tail -n 20 $(ECO_LOGS)/views_eco_$$mode.log; exit 1; }; \
	  mv $(ECO_BUILD)/views/dlt_eco/$$mode.sdc $(ECO_BUILD)/views/dlt_$$mode.sdc; \
	done
	rmdir $(ECO_BUILD)/views/dlt_eco
	cp $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/views/dlt.gds
	cp $(ECO_BUILD)/6_final.v $(ECO_BUILD)/views/dlt.v
	cp $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/views/dlt.spef
	@ls $(ECO_BUILD)/views

# The ECO's own checks on the built ECO, then on broken inputs, which must fail
eco-checks: $(ECO_BUILD)/6_final.gds
	@mkdir -p $(ECO_CHECKS)
	DLT_ODB=$(ECO_BUILD)/6_final.odb DLT_SDC="$(ECO_SDC_FILES)" DLT_WORK=$(ECO_CHECKS) \
	  openroad -no_splash -no_init -exit eco/checks/sdc_budget.tcl 2>&1 | tee $(ECO_CHECKS)/sdc_budget.log
	DLT_ODB=$(BUILD)/6_final.odb DLT_SNAPSHOT=$(ECO_CHECKS)/base.snapshot \
	  openroad -no_splash -no_init -exit eco/checks/snapshot.tcl
	DLT_ODB=$(ECO_BUILD)/6_final.odb DLT_SNAPSHOT=$(ECO_CHECKS)/eco.snapshot \
	  openroad -no_splash -no_init -exit eco/checks/snapshot.tcl
	tclsh eco/checks/compare.tcl $(ECO_CHECKS)/base.snapshot $(ECO_CHECKS)/eco.snapshot
	BUILD_DIR=$(ECO_BUILD) tests/eco/run_broken $(ECO_CHECKS)/base.snapshot $(ECO_BUILD)/6_final.odb

# Whole sign-off of the ECO, then its own checks and the spare spread, which the ECO's new cells
# must keep. Every step runs even when one before it fails.
eco-signoff: $(ECO_BUILD)/6_final.gds
	@failed=""; \
	mkdir -p build/signoff; \
	$(SIGNOFF_SLOT) signoff run signoff/dlt_eco.toml -D build=$(ECO_BUILD) -D base=$(BUILD) --record --out build/signoff/dlt_eco \
	  || failed="$$failed signoff"; \
	$(MAKE) eco-checks || failed="$$failed eco-checks"; \
	DLT_ODB=$(ECO_BUILD)/6_final.odb openroad -no_splash -no_init -exit flow/checks/spare_spread.tcl \
	  || failed="$$failed spare-spread"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff: failed:$$failed"; exit 1; fi; \
	echo "make eco-signoff: every step passed"
