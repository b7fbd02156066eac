SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF = signoff run signoff/drv.toml -D outline=$(FLOW_OUTLINE) -D kept=$(HANDOFF_KEPT)

.PHONY: all ci model-test cases bench coverage early reset-xcheck scan-shift signoff clock-judge supply-points own-checks integration-figures clean

all: place

include flow/flow.mk
include flow/eco.mk
include flow/handoff.mk

# what continuous integration runs
ci: model-test reset-xcheck bench place stitch check-floorplan scan-shift early

model-test:
	python3 model/test_model.py

cases:
	python3 tests/cases/generate.py

bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci -j 8

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage -j 8

early: $(FLOW_BUILD)/stitch.odb
	$(SIGNOFF) --early $(FLOW_BUILD)/stitch.odb --out build/signoff/early -j 8

scan-shift: $(FLOW_BUILD)/stitch.odb
	scripts/scan_shift.sh

reset-xcheck:
	scripts/reset_xcheck.sh

# every stage to GDS and the views of the base, its sign-off and own
# checks, then the stepping ECO on that base with its views, sign-off and
# own checks; every step runs whatever fails before it
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures
SIGNOFF_ARGS ?=
signoff: handoff-drv
	$(SIGNOFF) --out build/signoff/drv -j 8 $(SIGNOFF_ARGS); status=$$?; \
	scripts/own_checks.sh build/signoff/drv drv || status=1; \
	$(MAKE) handoff-drv_eco || status=1; \
	signoff run signoff/drv_eco.toml -D outline=$(FLOW_OUTLINE) -D kept=$(HANDOFF_KEPT) --out build/signoff/drv_eco -j 8 $(SIGNOFF_ARGS) || status=1; \
	scripts/own_checks.sh build/signoff/drv_eco drv_eco || status=1; \
	exit $$status

# a clock-tree build judged without the rest of sign-off: both revisions
# through the stepping's ECO, each by sign-off's timing group in a folder of
# its own (the stepping's frozen check too, for its change count), and by
# the own clock and ECO-scope checks on that run's extraction, the
# stepping's change, hold-cell and supply checks as well
clock-judge:
	$(MAKE) final && $(MAKE) final FINAL_REVISION=drv_eco || exit 1; status=0; \
	$(SIGNOFF) --only timing --out build/signoff/judge-drv -j 8 || status=1; \
	scripts/own_checks.sh build/signoff/judge-drv drv "clock eco_scope" || status=1; \
	signoff run signoff/drv_eco.toml -D outline=$(FLOW_OUTLINE) -D kept=$(HANDOFF_KEPT) --only timing,frozen \
	    --out build/signoff/judge-drv_eco -j 8 || status=1; \
	scripts/own_checks.sh build/signoff/judge-drv_eco drv_eco "clock eco_scope eco_changes hold_share supply_macros" || status=1; \
	exit $$status

# the feed points of the outline's power grid, for both sign-off configurations
supply-points: $(FLOW_BUILD)/pdn.odb
	{ echo "# the feed points of the outline's power grid, written by make supply-points"; \
	  echo "# (scripts/power_sources.tcl on the power grid stage's database)"; echo "[power]"; \
	  env CHECK_DB=$(FLOW_BUILD)/pdn.odb $(FLOW_OPENROAD) scripts/power_sources.tcl | grep "^sources\."; } \
	    > signoff/supply-$(FLOW_OUTLINE).toml.new
	test $$(grep -c "^sources\." signoff/supply-$(FLOW_OUTLINE).toml.new) -eq 2
	mv signoff/supply-$(FLOW_OUTLINE).toml.new signoff/supply-$(FLOW_OUTLINE).toml

own-checks:
	scripts/own_checks.sh build/signoff/drv

# clock port edges and the worst paths through the SRAMs, for the
# integration notes, on sign-off's extraction
integration-figures:
	env FIGURES_DB=build/flow/6_final.odb SPEF_SLOW=build/signoff/drv/parasitics/ss_100C_1v60.spef \
	    SPEF_FAST=build/signoff/drv/parasitics/ff_n40C_1v95.spef \
	    openroad -no_init -no_splash -exit -threads 4 scripts/integration_figures.tcl

clean:
	rm -rf build/*
