# The ECO revision after its layout (flow/eco.mk): launch flop swaps, closure on the routed database with the changed
# nets routed again, the flow's check, and sign-off with the project's own checks. These rules stand apart from
# flow/eco.mk, whose content names the ECO layout's stamp.

.PHONY: eco-flops eco-close eco-scan-shift eco-gate-install eco-design signoff-eco

# the launch flop swaps after the ECO layout, a stage of their own on its final database
ECO_FLOPS_INPUTS = $(FLOW_DIR)/eco_layout_flops.tcl $(wildcard $(PROJECT_DIR)/constraints/*)
ECO_FLOPS_STAMP := $(ECO_STAMPS)/eco_flops-$(call digest,$(ECO_FLOPS_INPUTS))-$(call name_digest,$(ECO_LAYOUT_STAMP))
# the closure after them, up to the GDS and the flow's check
ECO_CLOSE_INPUTS = $(FLOW_DIR)/eco_signoff.mk $(PROJECT_DIR)/scripts/clock_report.tcl $(wildcard $(PROJECT_DIR)/constraints/*) \
	$(addprefix $(FLOW_DIR)/,eco_layout_close.tcl pre_global_route.tcl eco_route.tcl unwire_blocked_pins.tcl \
	cut_spacing.tcl cut_repair.tcl eco_final.tcl final_report.tcl)
ECO_CLOSE_STAMP := $(ECO_STAMPS)/eco_close-$(call digest,$(ECO_CLOSE_INPUTS))-$(call name_digest,$(ECO_FLOPS_STAMP))

# SLVT launch flops, and SLVT drivers of slew misses, on the routed ECO layout, in 6_final in place
eco-flops: $(ECO_FLOPS_STAMP)

$(ECO_FLOPS_STAMP): $(ECO_LAYOUT_STAMP)
	rm -f $(ECO_STAMPS)/eco_flops-* $(ECO_STAMPS)/eco_close-*
	$(ECO_LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_layout_flops.tcl RUN_LOG_NAME_STEM=7_eco_flops_choose \
		ECO_FLOPS_STEP=choose
	$(ECO_LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_layout_flops.tcl RUN_LOG_NAME_STEM=7_eco_flops_apply \
		ECO_FLOPS_STEP=apply
	touch $@

# Clock gate enables, hold and the reuse of removed base cells' sites (flow/eco_layout_close.tcl), then routing of
# the changed nets (flow/eco_route.tcl: where it stops on a pin without an access point, DRT-1231, twice more with
# the nets of the pins it named, then every net from its guide), the V1 cut repair, the final views and extraction
# (flow/eco_final.tcl), the GDS, and the flow's check of the final database (check-clocks in flow/flow.mk): a known
# miss stops the build here, before sign-off.
eco-close: $(ECO_CLOSE_STAMP)

$(ECO_CLOSE_STAMP): $(ECO_FLOPS_STAMP)
	rm -f $(ECO_STAMPS)/eco_close-* $(ECO_LOGS)/7_eco_close*.log $(ECO_LOGS)/7_cut_repair_close*.log
	$(ECO_LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_layout_close.tcl RUN_LOG_NAME_STEM=7_eco_close
	$(ECO_LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_close_route || { \
		grep -q 'DRT-1231' $(ECO_LOGS)/7_eco_close_route.log && \
		{ $(ECO_LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_close_route_retry \
			ECO_ROUTE_LOGS='$(ECO_LOGS)/7_eco_close_route.log' || \
		{ grep -q 'DRT-1231' $(ECO_LOGS)/7_eco_close_route_retry.log && \
		  $(ECO_LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_close_route_retry2 \
			ECO_ROUTE_LOGS='$(ECO_LOGS)/7_eco_close_route.log $(ECO_LOGS)/7_eco_close_route_retry.log'; } || \
		{ grep -q 'DRT-1231' $(ECO_LOGS)/7_eco_close_route_retry2.log && \
		  $(ECO_LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_close_route_all \
			ECO_ROUTE_ALL=1; }; }; }
	$(call cut_repair,$(ECO_LATE_ORFS),$(ECO_RESULTS)/7_eco_repair.odb,$(ECO_LOGS),_close)
	$(ECO_LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_final.tcl RUN_LOG_NAME_STEM=7_eco_close_final
	$(ECO_LATE_ORFS) do-gds
	$(MAKE) -f $(FLOW_DIR)/flow.mk check-clocks CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef \
		CLOCK_STEM=eco_check_clocks
	touch $@

# shift through every chain of the ECO netlist
eco-scan-shift:
	$(PYTHON) $(PROJECT_DIR)/scripts/scan_shift.py --db $(ECO_RESULTS)/6_final.odb \
		--chains $(ECO_REPORTS)/scan_chains.txt --build $(ECO_BUILD)/scan

# the install runs of eco/bench_runs on the routed ECO netlist, with the bench that make eco-tb wrote
eco-gate-install:
	$(PYTHON) $(PROJECT_DIR)/scripts/eco_gate_install.py --netlist $(ECO_RESULTS)/6_final.v \
		--build $(ECO_BUILD)/gate_install

# the ECO's design description for sign-off: design.json with the ECO RTL and the ECO bench of build/eco
eco-design:
	mkdir -p $(PROJECT_DIR)/build/eco
	sed -e 's|"rtl/|"build/eco/rtl/|g' -e 's|"tb/|"build/eco/tb/|g' $(PROJECT_DIR)/design.json \
		> $(PROJECT_DIR)/build/eco/design.json

# The ECO layout starts from the base's final database once the timing ECO has run. A second make builds it, so
# that its stamp is named after the timing ECO's. Sign-off runs beside the scan shift, the gate-level install runs
# and the floorplan check of the ECO revision's final database (utilization and the SLVT share, which sign-off does
# not measure), and any of them failing fails the target.
ECO_SIGNOFF_VARS = -D eco_build=$(patsubst $(PROJECT_DIR)/%,%,$(ECO_BUILD)) -D eco_base=$(patsubst $(PROJECT_DIR)/%,%,$(ECO_BASE))
signoff-eco: eco eco-rtl eco-tb eco-design
	$(MAKE) eco-close
	cd $(PROJECT_DIR); \
	signoff run signoff/mcl_lane_eco.toml -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_VARS) \
		--out build/signoff/mcl_lane_eco $(SIGNOFF_ARGS) > build/signoff_eco.log 2>&1 & signoff=$$!; \
	status=0; \
	$(MAKE) eco-scan-shift || status=1; \
	$(MAKE) eco-gate-install || status=1; \
	$(MAKE) check-floorplan PLACED_DB=$(ECO_RESULTS)/6_final.odb FLOORPLAN_STAGE=final || status=1; \
	wait $$signoff || status=1; \
	cat build/signoff_eco.log; \
	exit $$status
