SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/mcl_lane.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 6

.PHONY: ci ci-lockstep model-test bench lockstep signoff-ci signoff

# the sign-off checks and both lockstep checks run beside the placement flow to keep CI near 20 minutes
ci: model-test four-state
	mkdir -p build
	$(MAKE) signoff-ci > build/ci_signoff.log 2>&1 & signoff=$$!; \
	$(MAKE) ci-lockstep > build/ci_lockstep.log 2>&1 & lockstep=$$!; \
	status=0; \
	$(MAKE) ci-place || status=1; \
	wait $$lockstep || status=1; \
	cat build/ci_lockstep.log; \
	wait $$signoff || status=1; \
	cat build/ci_signoff.log; \
	exit $$status

ci-lockstep:
	status=0; \
	$(MAKE) lockstep || status=1; \
	$(MAKE) eco-lockstep || status=1; \
	exit $$status

model-test:
	$(PYTHON) -m pytest -q model

bench:
	tb/run.sh

lockstep:
	$(PYTHON) scripts/lockstep.py

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_CORES)

# every stage to GDS and the ECO revision's layout, then the sign-off command beside the project's own checks and the
# ECO revision's sign-off; each runs even when another fails. The ECO layout runs before the sign-off runs start, since
# its detailed routing (about 33 GB) beside the base's sign-off run outgrew the machine's 48 GB.
signoff: eco
	mkdir -p build
	status=0; \
	$(MAKE) eco-close > build/eco_layout.log 2>&1 || { status=1; echo "make eco-close failed (build/eco_layout.log)"; }; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff.log 2>&1 & signoff=$$!; \
	revision=; \
	if [ $$status = 0 ]; then $(MAKE) signoff-eco > build/signoff_eco_revision.log 2>&1 & revision=$$!; fi; \
	$(MAKE) four-state || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef || status=1; \
	$(MAKE) check-floorplan PLACED_DB=$(RESULTS)/6_final.odb FLOORPLAN_STAGE=final || status=1; \
	wait $$signoff || status=1; \
	cat build/signoff.log; \
	if [ -n "$$revision" ]; then wait $$revision || status=1; cat build/signoff_eco_revision.log; fi; \
	exit $$status

-include flow/flow.mk
include flow/handoff.mk

.PHONY: four-state

four-state:
	scripts/four_state.sh

.PHONY: eco-rtl

# the ECO revision's RTL: a fresh copy of the frozen rtl/ with eco/rtl.patch applied, failing on any hunk that misses
eco-rtl:
	rm -rf build/eco/rtl
	mkdir -p build/eco
	cp -r rtl build/eco/rtl
	patch -d build/eco -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < eco/rtl.patch

.PHONY: eco-tb eco-bench eco-lockstep

# the ECO revision's testbench: a fresh copy of the frozen tb/ with eco/tb.patch applied, in the same way
eco-tb:
	rm -rf build/eco/tb
	mkdir -p build/eco
	cp -r tb build/eco/tb
	patch -d build/eco -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < eco/tb.patch

# every base run and the runs of eco/bench_runs on the ECO RTL, with the arbitration checks of eco/mcl_lane_eco_tb.sv
eco-bench: eco-rtl eco-tb
	sh build/eco/tb/run.sh

# the ECO RTL against the frozen RTL on every run of eco-bench
eco-lockstep: eco-rtl eco-tb
	$(PYTHON) eco/lockstep.py

-include flow/eco.mk
-include flow/eco_signoff.mk

.PHONY: scan-shift

# shift through every chain of the netlist written from the placed database
SCAN_DB ?= $(PLACED_DB)
scan-shift:
	$(PYTHON) scripts/scan_shift.py --db $(SCAN_DB) --chains $(REPORTS)/scan_chains.txt
