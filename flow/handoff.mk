# Each revision is listed as NAME:FOLDER, where FOLDER holds its 6_final database. A revision whose database does not
# exist stops the target. Its views are written to a staging folder, which takes the place of build/handoff/NAME once
# every view has been read back. ECO_RESULTS is set in flow/eco.mk, which the Makefile reads after this file.
HANDOFF_REVISIONS ?= base:$(RESULTS) eco:$(ECO_RESULTS)
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF_WORK ?= $(PROJECT_DIR)/build/handoff_work

HANDOFF_SOURCE = $(abspath $(HANDOFF_DB))
HANDOFF_STAGE = $(HANDOFF_WORK)/stage/$(HANDOFF_REVISION)
HANDOFF_SCRATCH = $(HANDOFF_WORK)/results/asap7/mcl_lane/$(HANDOFF_REVISION)
HANDOFF_ORFS = cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/route.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(HANDOFF_WORK) \
	FLOW_VARIANT=$(HANDOFF_REVISION) NUM_CORES=$(NUM_CORES) HANDOFF_REVISION=$(HANDOFF_REVISION) \
	HANDOFF_DB=$(HANDOFF_SOURCE) HANDOFF_STAGE=$(HANDOFF_STAGE)

.PHONY: handoff handoff-revision

handoff:
	for revision in $(HANDOFF_REVISIONS); do \
		$(MAKE) --no-print-directory -C $(PROJECT_DIR) handoff-revision \
			HANDOFF_REVISION=$${revision%%:*} HANDOFF_DB=$${revision#*:} || exit 1; \
	done

handoff-revision:
	for file in 6_final.odb 6_final.gds 6_final.spef; do \
		test -f $(HANDOFF_SOURCE)/$$file || { echo "$(HANDOFF_SOURCE)/$$file does not exist"; exit 1; }; \
	done
	rm -rf $(HANDOFF_STAGE) $(HANDOFF_SCRATCH)
	mkdir -p $(HANDOFF_STAGE) $(HANDOFF_SCRATCH)

	cp $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF_STAGE)/mcl_lane.gds
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/handoff.tcl RUN_LOG_NAME_STEM=handoff_views CORNERS=slow

# The platform's extraction rules hold one RC corner, so the flow's extraction serves every corner.
	for corner in ss tt ff; do \
		cp $(HANDOFF_SOURCE)/6_final.spef $(HANDOFF_STAGE)/mcl_lane_$$corner.spef || exit 1; \
	done

	for mode in func shift; do \
		$(HANDOFF_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
			CORNERS="slow typical fast" HANDOFF_MODE=$$mode || exit 1; \
	done

# Each corner's model is written in a session of its own. With several corners loaded, the fast model
# got the slow corner's clock-to-output.
	grep -v '^set_driving_cell ' $(HANDOFF_STAGE)/mcl_lane_func.sdc > $(HANDOFF_SCRATCH)/mcl_lane_model.sdc
	for corner in slow:ss typical:tt fast:ff; do \
		$(HANDOFF_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_liberty_$${corner#*:} \
			CORNERS=$${corner%:*} HANDOFF_CORNER=$${corner#*:} \
			HANDOFF_MODEL_SDC=$(HANDOFF_SCRATCH)/mcl_lane_model.sdc || exit 1; \
	done

# each view read back, each netlist with one mode's constraints and the parasitics
	$(PYTHON) $(FLOW_DIR)/handoff_check_gds.py $(HANDOFF_STAGE)
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/handoff_check.tcl RUN_LOG_NAME_STEM=handoff_check CORNERS=slow
	for check in mcl_lane.v:func mcl_lane_physical.v:shift; do \
		$(HANDOFF_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/handoff_check_netlist.tcl RUN_LOG_NAME_STEM=handoff_check_$${check#*:} \
			CORNERS=slow HANDOFF_NETLIST=$${check%:*} HANDOFF_MODE=$${check#*:} || exit 1; \
	done

	rm -rf $(HANDOFF_DIR)/$(HANDOFF_REVISION)
	mkdir -p $(HANDOFF_DIR)
	mv $(HANDOFF_STAGE) $(HANDOFF_DIR)/$(HANDOFF_REVISION)
