FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
NUM_CORES ?= 4
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
SIGNOFF_CONFIG ?= $(PROJECT_DIR)/signoff/mcl_lane.toml

# The platform sets DONT_USE_CELLS itself, so the list is given on the command line. DFFHQx4 has no
# scan twin, and without it Yosys maps every flop to DFFHQN, which the scan swap replaces by SDFH.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Placement and routing repeat exactly only at a fixed thread count, so both are pinned: eight threads through
# placement, where more gain little, and fourteen from the clock tree on, where detailed routing (14 CPU hours on
# run 13) runs alone on the machine's 15 cores.
PLACE_CORES := 8
ROUTE_CORES := 14

ORFS = mkdir -p $(FLOW_BUILD) && cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=$(PLACE_CORES) VERILOG_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE)"

# The stages from the clock tree on read route.mk, which adds their settings to config.mk, so that changing
# them leaves the earlier stages standing.
LATE_ORFS = $(subst NUM_CORES=$(PLACE_CORES),NUM_CORES=$(ROUTE_CORES),\
	$(subst DESIGN_CONFIG=$(FLOW_DIR)/config.mk,DESIGN_CONFIG=$(FLOW_DIR)/route.mk,$(ORFS)))

RESULTS = $(FLOW_BUILD)/results/asap7/mcl_lane/base
REPORTS = $(FLOW_BUILD)/reports/asap7/mcl_lane/base
LOGS = $(FLOW_BUILD)/logs/asap7/mcl_lane/base
STAMPS = $(FLOW_BUILD)/stamps

# Stages rerun when the content of their inputs changes, never by file dates, so each stamp is named
# by a hash of its inputs and of the stamp of the stage before.
digest = $(shell cat $(1) | sha256sum | cut -c1-16)
SYNTH_INPUTS = $(RTL_FILES) $(FLOW_DIR)/config.mk $(wildcard $(PROJECT_DIR)/constraints/*)
FLOORPLAN_INPUTS = $(addprefix $(FLOW_DIR)/,floorplan.py place_pins.tcl place_macros.tcl \
	post_floorplan.tcl scan_swap.tcl bands.tcl decode_regions.tcl pdn.tcl parasitics.tcl)
GLOBAL_PLACE_INPUTS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/post_global_place.tcl $(FLOW_DIR)/scan_stitch.tcl \
	$(FLOW_DIR)/post_repair.tcl $(FLOW_DIR)/join_regions.tcl $(FLOW_DIR)/connect_supplies.tcl
PLACE_INPUTS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/repair_placed.tcl $(FLOW_DIR)/join_regions.tcl \
	$(FLOW_DIR)/loop_vt.tcl $(FLOW_DIR)/pre_resize.tcl $(FLOW_DIR)/design_rules.tcl

SYNTH_HASH := $(call digest,$(SYNTH_INPUTS)) $(shell echo '$(DONT_USE) $(FLOW_HOME)' | sha256sum | cut -c1-8)
SYNTH_STAMP := $(STAMPS)/synth-$(subst $() ,-,$(SYNTH_HASH))
FLOORPLAN_STAMP := $(STAMPS)/floorplan-$(call digest,$(FLOORPLAN_INPUTS))-$(notdir $(SYNTH_STAMP))
GLOBAL_PLACE_STAMP := $(STAMPS)/global_place-$(call digest,$(GLOBAL_PLACE_INPUTS))-$(notdir $(FLOORPLAN_STAMP))
PLACE_STAMP := $(STAMPS)/place-$(call digest,$(PLACE_INPUTS))-$(notdir $(GLOBAL_PLACE_STAMP))
CTS_INPUTS = $(addprefix $(FLOW_DIR)/,route.mk pre_cts.tcl clone_clock_gates.tcl scan_enable_tree.tcl location_groups.tcl post_cts.tcl sram_clocks.tcl port_clocks.tcl join_regions.tcl design_rules.tcl port_registers.tcl parasitics_clock.tcl)
ROUTE_INPUTS = $(addprefix $(FLOW_DIR)/,route.mk pre_global_route.tcl post_global_route.tcl design_rules.tcl join_regions.tcl)
FINAL_INPUTS = $(FLOW_DIR)/route.mk $(FLOW_DIR)/final_report.tcl
SWAP_INPUTS = $(FLOW_DIR)/route.mk $(FLOW_DIR)/eco_timing.tcl $(FLOW_DIR)/eco_apply.tcl
ECO_INPUTS = $(FLOW_DIR)/route.mk $(addprefix $(FLOW_DIR)/,eco_port_delays.tcl port_registers.tcl eco_clock.tcl eco_repair.tcl eco_route.tcl unwire_blocked_pins.tcl cut_spacing.tcl cut_repair.tcl eco_final.tcl \
	location_groups.tcl join_regions.tcl pre_global_route.tcl)
POLISH_INPUTS = $(FLOW_DIR)/route.mk $(FLOW_DIR)/eco_clock_vt.tcl $(FLOW_DIR)/port_registers.tcl $(FLOW_DIR)/eco_polish.tcl $(FLOW_DIR)/eco_polish_apply.tcl $(FLOW_DIR)/final_report.tcl \
	$(PROJECT_DIR)/scripts/clock_report.tcl
CTS_STAMP := $(STAMPS)/cts-$(call digest,$(CTS_INPUTS))-$(notdir $(PLACE_STAMP))
ROUTE_STAMP := $(STAMPS)/route-$(call digest,$(ROUTE_INPUTS))-$(notdir $(CTS_STAMP))
FINAL_STAMP := $(STAMPS)/final-$(call digest,$(FINAL_INPUTS))-$(notdir $(ROUTE_STAMP))
SWAP_STAMP := $(STAMPS)/swap-$(call digest,$(SWAP_INPUTS))-$(notdir $(FINAL_STAMP))
REPAIR_PLACE_STAMP := $(STAMPS)/eco-place-$(call digest,$(ECO_INPUTS))-$(notdir $(SWAP_STAMP))
REPAIR_ROUTE_STAMP := $(STAMPS)/eco-route-$(call digest,$(ECO_INPUTS))-$(notdir $(SWAP_STAMP))
REPAIR_STAMP := $(STAMPS)/eco-$(call digest,$(ECO_INPUTS))-$(notdir $(SWAP_STAMP))
ECO_STAMP := $(STAMPS)/polish-$(call digest,$(POLISH_INPUTS))-$(notdir $(REPAIR_STAMP))

.PHONY: synth floorplan global_place place cts route final eco clock-report check-clocks ci-place check-placed check-floorplan signoff-early timing-report layout-image flow-clean

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
global_place: $(GLOBAL_PLACE_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
final: $(FINAL_STAMP)
eco: $(ECO_STAMP)

$(SYNTH_STAMP):
	mkdir -p $(FLOW_BUILD) $(STAMPS)
	rm -f $(STAMPS)/*
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -f $(STAMPS)/floorplan-* $(STAMPS)/global_place-* $(STAMPS)/place-* $(STAMPS)/cts-* $(STAMPS)/route-* $(STAMPS)/final-*
	$(PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(RESULTS)/1_2_yosys.v \
		--platform $(FLOW_HOME)/platforms/asap7 --out $(FLOW_BUILD)/floorplan
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(GLOBAL_PLACE_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(STAMPS)/global_place-* $(STAMPS)/place-* $(STAMPS)/cts-* $(STAMPS)/route-* $(STAMPS)/final-*
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Timing repair follows detailed placement, and its result stands as the placed database for the clock tree.
$(PLACE_STAMP): | $(GLOBAL_PLACE_STAMP)
	rm -f $(STAMPS)/place-* $(STAMPS)/cts-* $(STAMPS)/route-* $(STAMPS)/final-*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/repair_placed.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	touch $@

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(STAMPS)/cts-* $(STAMPS)/route-* $(STAMPS)/final-*
	$(LATE_ORFS) clean_cts
	$(LATE_ORFS) do-cts
	touch $@

$(ROUTE_STAMP): | $(CTS_STAMP)
	rm -f $(STAMPS)/route-* $(STAMPS)/final-*
	$(LATE_ORFS) clean_route
	$(LATE_ORFS) do-route
	touch $@

$(FINAL_STAMP): | $(ROUTE_STAMP)
	rm -f $(STAMPS)/final-* $(STAMPS)/swap-* $(STAMPS)/eco-* $(STAMPS)/polish-*
	$(LATE_ORFS) clean_finish
	$(LATE_ORFS) do-finish
	$(LATE_ORFS) do-gds
	cp $(RESULTS)/6_final.spef $(RESULTS)/6_final_route.spef
	touch $@

# The V1 cut repair (flow/cut_repair.tcl) on a routed database $(2), with the ORFS call $(1) and the logs in $(3), their
# names ending in $(4) where given: where the router stops on a pin without an access point (DRT-1231), twice more with
# the nets of the pins it named.
cut_repair = $(1) run RUN_SCRIPT=$(FLOW_DIR)/cut_repair.tcl RUN_LOG_NAME_STEM=7_cut_repair$(4) CUT_DB=$(2) || { \
		grep -q 'DRT-1231' $(3)/7_cut_repair$(4).log && \
		{ $(1) run RUN_SCRIPT=$(FLOW_DIR)/cut_repair.tcl RUN_LOG_NAME_STEM=7_cut_repair$(4)_retry CUT_DB=$(2) \
			ECO_ROUTE_LOGS='$(3)/7_cut_repair$(4).log' || \
		{ grep -q 'DRT-1231' $(3)/7_cut_repair$(4)_retry.log && \
		  $(1) run RUN_SCRIPT=$(FLOW_DIR)/cut_repair.tcl RUN_LOG_NAME_STEM=7_cut_repair$(4)_retry2 CUT_DB=$(2) \
			ECO_ROUTE_LOGS='$(3)/7_cut_repair$(4).log $(3)/7_cut_repair$(4)_retry.log'; }; }; }

# timing closure on the routed database: threshold-voltage swaps in place, then clock-net splits chosen at TT,
# slew, setup and hold repair with the changed nets routed again (where the router stops on a pin without an access
# point, twice more with the nets of the pins it named, then every net), router V1 cuts too close to a cell's own
# routed again (flow/cut_spacing.tcl), and the GDS
$(SWAP_STAMP): | $(FINAL_STAMP)
	rm -f $(STAMPS)/swap-* $(STAMPS)/eco-* $(STAMPS)/polish-*
	$(LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_timing.tcl RUN_LOG_NAME_STEM=7_eco_timing
	$(LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_apply.tcl RUN_LOG_NAME_STEM=7_eco_apply
	cp $(RESULTS)/6_final.odb $(RESULTS)/7_eco_swapped.odb
	cp $(RESULTS)/6_final.spef $(RESULTS)/7_eco_swapped.spef
	touch $@

# The repair, its routing and the cut repair with the final database are stamped apart, each on the database that the
# one before wrote, so that a build stopped in the routing or later starts again there.
$(REPAIR_PLACE_STAMP): | $(SWAP_STAMP)
	rm -f $(STAMPS)/eco-* $(STAMPS)/polish-*
	$(LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_port_delays.tcl RUN_LOG_NAME_STEM=7_eco_port_delays CORNERS=slow
	$(LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_clock.tcl RUN_LOG_NAME_STEM=7_eco_clock CORNERS=typical
	$(LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_repair.tcl RUN_LOG_NAME_STEM=7_eco_repair
	touch $@

$(REPAIR_ROUTE_STAMP): | $(REPAIR_PLACE_STAMP)
	rm -f $(STAMPS)/eco-route-* $(STAMPS)/eco-[0-9a-f]* $(STAMPS)/polish-* $(LOGS)/7_eco_route*.log
	$(LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route || { \
		grep -q 'DRT-1231' $(LOGS)/7_eco_route.log && \
		{ $(LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route_retry \
			ECO_ROUTE_LOGS='$(LOGS)/7_eco_route.log' || \
		{ grep -q 'DRT-1231' $(LOGS)/7_eco_route_retry.log && \
		  $(LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route_retry2 \
			ECO_ROUTE_LOGS='$(LOGS)/7_eco_route.log $(LOGS)/7_eco_route_retry.log'; } || \
		{ grep -q 'DRT-1231' $(LOGS)/7_eco_route_retry2.log && \
		  $(LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route_all ECO_ROUTE_ALL=1; }; }; }
	touch $@

$(REPAIR_STAMP): | $(REPAIR_ROUTE_STAMP)
	rm -f $(STAMPS)/eco-[0-9a-f]* $(STAMPS)/polish-* $(LOGS)/7_cut_repair*.log
	$(call cut_repair,$(LATE_ORFS),$(RESULTS)/7_eco_repair.odb,$(LOGS))
	$(LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_final.tcl RUN_LOG_NAME_STEM=7_eco_final
	cp $(RESULTS)/6_final.odb $(RESULTS)/7_eco_repaired.odb
	cp $(RESULTS)/6_final.spef $(RESULTS)/7_eco_repaired.spef
	touch $@

# threshold-voltage swaps for the clock-pin slew and setup misses that the repair's routing left, then the flow's
# own check of the final database: a known miss stops the build here, before sign-off
$(ECO_STAMP): | $(REPAIR_STAMP)
	rm -f $(STAMPS)/polish-*
	$(LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_clock_vt.tcl RUN_LOG_NAME_STEM=7_eco_clock_vt CORNERS=typical
	$(LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_polish.tcl RUN_LOG_NAME_STEM=7_eco_polish
	$(LATE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_polish_apply.tcl RUN_LOG_NAME_STEM=7_eco_polish_apply
	$(LATE_ORFS) do-gds
	$(MAKE) -f $(FLOW_DIR)/flow.mk check-clocks CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef \
		CLOCK_STEM=check_clocks
	touch $@

# clock insertion delay, skew and port-register arrivals, one corner a session
CLOCK_DB ?= $(RESULTS)/4_cts.odb
CLOCK_CORNERS ?= slow typical fast
CLOCK_STEM ?= clock_report
clock-report:
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
		$(LATE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$(CLOCK_STEM)_$$corner \
			CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CORNERS=$$corner CLOCK_PORT_LIMIT=$(CLOCK_PORT_LIMIT) \
			CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_REGISTER_LIMIT=$(CLOCK_REGISTER_LIMIT) \
			CLOCK_TIMING=$(CLOCK_TIMING) || status=1; \
	done; \
	exit $$status

# The flow's check of a final database, 5 ps inside sign-off's limits: clock pins of registers, clock gates and SRAMs
# at most 55 ps at TT, port registers within 25 ps of the mean arrival at SS, TT and FF, every register within 45 ps
# of it, and no negative setup at SS or hold at FF, all on the flow's extraction.
check-clocks:
	$(MAKE) -f $(FLOW_DIR)/flow.mk clock-report CLOCK_PORT_LIMIT=25 CLOCK_SLEW_LIMIT=55 CLOCK_REGISTER_LIMIT=45 \
		CLOCK_TIMING=1

# continuous integration: through global placement, then the checks
ci-place: global_place
	$(MAKE) -f $(FLOW_DIR)/flow.mk check-floorplan PLACED_DB=$(RESULTS)/2_floorplan.odb FLOORPLAN_STAGE=floorplan
	$(MAKE) -f $(FLOW_DIR)/flow.mk check-placed check-floorplan signoff-early PLACED_DB=$(RESULTS)/3_3_place_gp.odb

PLACED_DB ?= $(RESULTS)/3_6_place_repair_timing.odb

check-placed:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/check_placed.tcl RUN_LOG_NAME_STEM=check_placed PLACED_DB=$(PLACED_DB)

FLOORPLAN_STAGE ?= placed
check-floorplan:
	cd $(PROJECT_DIR) && openroad -python -exit scripts/check_floorplan.py --db $(PLACED_DB) \
		--config $(FLOW_DIR)/config.mk --dont-use '$(DONT_USE)' --stage $(FLOORPLAN_STAGE)

signoff-early:
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

# placed timing at both corners, with the worst paths grouped by register bank
TIMING_REPORTS ?= $(FLOW_BUILD)/timing
timing-report:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_timing.tcl RUN_LOG_NAME_STEM=report_timing \
		PLACED_DB=$(PLACED_DB) TIMING_REPORTS=$(TIMING_REPORTS)
	$(PYTHON) $(FLOW_DIR)/timing_triage.py $(TIMING_REPORTS)/setup_slow.txt | tee $(TIMING_REPORTS)/triage.txt

# placement density picture for the run records
LAYOUT_IMAGE ?= $(FLOW_BUILD)/placement.png
LAYOUT_ROUTED ?= 0
layout-image:
	cd $(PROJECT_DIR) && PLACED_DB=$(PLACED_DB) LAYOUT_IMAGE=$(LAYOUT_IMAGE) LAYOUT_ROUTED=$(LAYOUT_ROUTED) QT_QPA_PLATFORM=offscreen \
		openroad -gui -exit $(FLOW_DIR)/layout_image.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)
