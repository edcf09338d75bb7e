# Functional ECO on the base revision's routed database, into a flow folder of its own. ECO_BASE is the base's
# results folder and ECO_BASE_REPORTS its reports folder, so that the stage can also run on a copy of an older run.
ECO_BUILD ?= $(PROJECT_DIR)/build/flow_eco
ECO_BASE ?= $(RESULTS)
ECO_BASE_REPORTS ?= $(REPORTS)
ECO_RESULTS = $(ECO_BUILD)/results/asap7/mcl_lane/eco
ECO_REPORTS = $(ECO_BUILD)/reports/asap7/mcl_lane/eco
ECO_STAMPS = $(ECO_BUILD)/stamps

# The patch edits files of rtl/ and adds none, so the ECO RTL has the same file names.
ECO_RTL_FILES = $(patsubst $(PROJECT_DIR)/rtl/%,$(PROJECT_DIR)/build/eco/rtl/%,$(RTL_FILES))

# a fixed thread count, so that the ECO's routing repeats exactly; the ECO layout runs alone, before the sign-off runs
ECO_CORES := 14
ECO_ORFS = mkdir -p $(ECO_BUILD) && cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ECO_BUILD) FLOW_VARIANT=eco \
	NUM_CORES=$(ECO_CORES) VERILOG_FILES="$(ECO_RTL_FILES)" DONT_USE_CELLS="$(DONT_USE)"
ECO_LATE_ORFS = $(subst DESIGN_CONFIG=$(FLOW_DIR)/config.mk,DESIGN_CONFIG=$(FLOW_DIR)/route.mk,$(ECO_ORFS))

# The stamp is named by the content of the ECO's inputs and by the base's own stamp: the timing ECO's where it has
# run on the routed database, else the final stage's.
ECO_LAYOUT_INPUTS = $(RTL_FILES) $(PROJECT_DIR)/eco/rtl.patch $(FLOW_DIR)/config.mk $(FLOW_DIR)/route.mk $(FLOW_DIR)/parasitics_clock.tcl \
	$(addprefix $(FLOW_DIR)/,eco.mk eco_layout.tcl eco_cones.tcl eco_patch.tcl eco_layout_repair.tcl eco_layout_route.tcl unwire_blocked_pins.tcl cut_spacing.tcl cut_repair.tcl eco_layout_polish.tcl) \
	$(wildcard $(PROJECT_DIR)/constraints/*)
ECO_BASE_STAMP = $(if $(wildcard $(ECO_STAMP)),$(ECO_STAMP),$(FINAL_STAMP))
# The base's stamp enters by a digest of its name, since the name itself took the stamp's past the file system's
# 255 bytes.
name_digest = $(shell echo '$(notdir $(1))' | sha256sum | cut -c1-16)
ECO_LAYOUT_STAMP := $(ECO_STAMPS)/eco_layout-$(call digest,$(ECO_LAYOUT_INPUTS))-$(call name_digest,$(ECO_BASE_STAMP))
# the synthesis and patch part, up to 7_eco_patched.odb, stamped apart so that the routing can start later on its own
ECO_PATCH_STAMP := $(ECO_STAMPS)/eco_patch-$(call digest,$(ECO_LAYOUT_INPUTS))-$(call name_digest,$(ECO_BASE_STAMP))
.PHONY: eco-layout eco-patched eco-layout-stage eco-patch eco-route eco-synth

eco-layout: $(ECO_LAYOUT_STAMP)

eco-patched: $(ECO_PATCH_STAMP)

$(ECO_PATCH_STAMP): | $(FINAL_STAMP) eco-rtl
	mkdir -p $(ECO_STAMPS)
	rm -f $(ECO_STAMPS)/eco_patch-* $(ECO_STAMPS)/eco_layout-*
	$(MAKE) eco-synth
	$(MAKE) eco-patch
	touch $@

$(ECO_LAYOUT_STAMP): $(ECO_PATCH_STAMP)
	rm -f $(ECO_STAMPS)/eco_layout-*
	$(MAKE) eco-route
	touch $@

# the ECO's own steps, without the base stages, on the database in ECO_BASE
eco-layout-stage: eco-synth
	$(MAKE) eco-patch
	$(MAKE) eco-route

# the patch, its placement and repair against the base's routed parasitics, up to 7_eco_patched.odb with guides
eco-patch:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/7_eco_base.odb
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/7_eco_base.sdc
	cp $(ECO_BASE)/6_final.spef $(ECO_RESULTS)/7_eco_base.spef
	$(ECO_LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_layout.tcl RUN_LOG_NAME_STEM=7_eco_layout \
		ECO_BASE_NETLIST=$(ECO_BASE)/1_2_yosys.v ECO_NETLIST=$(ECO_RESULTS)/1_2_yosys.v \
		ECO_BASE_CHAINS=$(ECO_BASE_REPORTS)/scan_chains.txt

# detailed routing of 7_eco_patched.odb, fill, the final views and threshold-voltage swaps on setup misses; where routing only the changed nets stops on a
# pin without an access point (DRT-1231), twice more with the nets of the pins it named, then every net from its guide;
# then router V1 cuts too close to a cell's own are routed again (cut_repair in flow/flow.mk)
ECO_LOGS = $(ECO_BUILD)/logs/asap7/mcl_lane/eco
eco-route:
	rm -f $(ECO_LOGS)/7_eco_route*.log $(ECO_LOGS)/7_cut_repair*.log
	$(ECO_LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_layout_route.tcl RUN_LOG_NAME_STEM=7_eco_route || { \
		grep -q 'DRT-1231' $(ECO_LOGS)/7_eco_route.log && \
		{ $(ECO_LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_layout_route.tcl RUN_LOG_NAME_STEM=7_eco_route_retry \
			ECO_ROUTE_LOGS='$(ECO_LOGS)/7_eco_route.log' || \
		{ grep -q 'DRT-1231' $(ECO_LOGS)/7_eco_route_retry.log && \
		  $(ECO_LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_layout_route.tcl RUN_LOG_NAME_STEM=7_eco_route_retry2 \
			ECO_ROUTE_LOGS='$(ECO_LOGS)/7_eco_route.log $(ECO_LOGS)/7_eco_route_retry.log'; } || \
		{ grep -q 'DRT-1231' $(ECO_LOGS)/7_eco_route_retry2.log && \
		  $(ECO_LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_layout_route.tcl RUN_LOG_NAME_STEM=7_eco_route_all \
			ECO_ROUTE_ALL=1; }; }; }
	$(call cut_repair,$(ECO_LATE_ORFS),$(ECO_RESULTS)/6_1_fill.odb,$(ECO_LOGS))
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_LATE_ORFS) do-6_report
	$(ECO_LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_layout_polish.tcl RUN_LOG_NAME_STEM=7_eco_polish_choose \
		ECO_POLISH_STEP=choose
	$(ECO_LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_layout_polish.tcl RUN_LOG_NAME_STEM=7_eco_polish_apply \
		ECO_POLISH_STEP=apply
	$(ECO_LATE_ORFS) do-gds

# the ECO RTL with the base's synthesis settings
eco-synth:
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) do-yosys-canonicalize do-yosys
