# included by the top Makefile after eco.mk; spare cells and decap cells of release 1.2 on release 1.1's routed
# database (the ECO's final layout), as variant spares under the revision's flow settings

SPARES_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/cabac/spares
SPARES_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/cabac/spares
SPARES_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/cabac/spares
SPARES_CHECKS = $(FLOW_BUILD)/checks/spares

include $(PROJECT_DIR)/flow/spares.mk

ORFS_SPARES = timeout $(STAGE_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) variant=reduced FLOW_VARIANT=spares \
              OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(NUM_CORES) ECO_ROUTE_TCL=$(ECO_ROUTE_TCL)

INPUTS_spares_layout = $(addprefix $(PROJECT_DIR)/flow/,spares.tcl spares.mk eco_route.tcl config.mk revision.mk) \
                       $(ECO_RESULTS)/6_final.odb
INPUTS_spares_timing = $(addprefix $(PROJECT_DIR)/flow/,eco_extract.tcl eco_timing.tcl spares.mk final.tcl) \
                       $(PROJECT_DIR)/constraints/cabac.sdc

.PHONY: spares spares-plan

spares: $(SPARES_RESULTS)/6_final.gds

ifneq ($(variant),eco)
$(ECO_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) final variant=eco
endif

define spares_start
	mkdir -p $(SPARES_RESULTS) $(SPARES_REPORTS) $(SPARES_LOGS)
	ln -f $(ECO_RESULTS)/6_final.odb $(SPARES_RESULTS)/6_0_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(SPARES_RESULTS)/6_0_start.sdc
endef

# the plan alone: groups, their places and the cells that the stage will add
spares-plan: | $(ECO_RESULTS)/6_final.odb
	$(spares_start)
	$(ORFS_SPARES) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spares.tcl RUN_LOG_NAME_STEM=6_0_spares_plan SPARES_PLAN=1 > /dev/null
	@grep -E "^spares:" $(SPARES_LOGS)/6_0_spares_plan.log

$(SPARES_RESULTS)/6_1_spares.odb: $(STAMPS)/spares/spares_layout.sha | $(ECO_RESULTS)/6_final.odb
	rm -rf $(SPARES_RESULTS) $(SPARES_REPORTS) $(SPARES_LOGS)
	$(spares_start)
	cp $(ECO_RESULTS)/6_final.sdc $(SPARES_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(SPARES_RESULTS)/6_final.sdc
	$(ORFS_SPARES) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spares.tcl RUN_LOG_NAME_STEM=6_0_spares > /dev/null
	@grep -E "^spares: ([0-9]+ (control|groups|decap|spare)|[0-9]+ groups)" $(SPARES_LOGS)/6_0_spares.log
	@test -s $@ || (tail -20 $(SPARES_LOGS)/6_0_spares.log; exit 1)

# The final report, the extraction as sign-off extracts it, and one timing session a mode and corner, as in
# release 1.1's stage. Nothing is repaired: the spares change no functional net, so a target missed here fails
# the stage.
SPARES_TIMING_RUN = $(ORFS_SPARES) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_timing.tcl CONSTRAINTS_SDC=$(PROJECT_DIR)/constraints/cabac.sdc

$(SPARES_RESULTS)/6_final.def: $(SPARES_RESULTS)/6_1_spares.odb $(STAMPS)/spares/spares_timing.sha
	cp $(SPARES_RESULTS)/6_1_spares.odb $(SPARES_RESULTS)/6_1_fill.odb
	$(ORFS_SPARES) do-6_report > /dev/null
	env RESULTS_DIR=$(SPARES_RESULTS) EXTRACT_LEFS="$(IMAGE_LEFS)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    timeout 30m openroad -no_init -threads 1 -exit $(PROJECT_DIR)/flow/eco_extract.tcl \
	    > $(SPARES_LOGS)/6_spares_extract.log 2>&1 || { tail -5 $(SPARES_LOGS)/6_spares_extract.log; exit 1; }
	@for step in func:slow:$(SPARES_SETUP_TARGET) func:fast:$(SPARES_HOLD_TARGET) shift:slow:0 shift:fast:0; do \
	    IFS=: read mode corner target <<< "$$step"; \
	    $(SPARES_TIMING_RUN) RUN_LOG_NAME_STEM=6_spares_timing_$${mode}_$$corner SIGNOFF_MODE=$$mode \
	        ECO_CORNER=$$corner ECO_TARGET=$$target ECO_REPAIR=0 \
	        ECO_TIMING_OUT=$(SPARES_REPORTS)/eco_timing_$${mode}_$$corner.tsv > /dev/null || exit 1; \
	    grep "^eco timing" $(SPARES_LOGS)/6_spares_timing_$${mode}_$$corner.log; \
	done
	cat $(SPARES_REPORTS)/eco_timing_{func,shift}_{slow,fast}.tsv > $(SPARES_REPORTS)/eco_timing.tsv
	@awk -F'\t' '$$1 == "func" && $$2 == "slow" && $$5 < $(SPARES_SETUP_TARGET) {bad++} \
	              $$1 == "func" && $$2 == "fast" && $$5 < $(SPARES_HOLD_TARGET) {bad++} \
	              $$1 == "shift" && $$5 < 0 {bad++} \
	              END {if (bad) {print "spares timing: FAIL, " bad " ends below the targets"; exit 1}}' \
	    $(SPARES_REPORTS)/eco_timing.tsv
	test -s $@

$(SPARES_RESULTS)/6_final.gds: $(SPARES_RESULTS)/6_final.def
	$(ORFS_SPARES) do-gds

# The M1.b trial: the kit's decap cells put into every gap of four sites or more of release 1.1's layout after
# routing, as the flow's fill step would with decap cells among its masters, then the kit's Metal1 rules on its
# GDS (runs/spares.rst)
DECAP_TRIAL_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/cabac/decap_trial
DECAP_TRIAL_CHECKS = $(FLOW_BUILD)/checks/decap_trial
ORFS_DECAP_TRIAL = $(subst FLOW_VARIANT=spares,FLOW_VARIANT=decap_trial,$(ORFS_SPARES))

.PHONY: decap-trial

decap-trial: | $(ECO_RESULTS)/6_final.odb
	rm -rf $(DECAP_TRIAL_RESULTS) $(DECAP_TRIAL_CHECKS) && mkdir -p $(DECAP_TRIAL_RESULTS) $(DECAP_TRIAL_CHECKS)
	ln -f $(ECO_RESULTS)/6_final.odb $(DECAP_TRIAL_RESULTS)/6_0_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(DECAP_TRIAL_RESULTS)/6_0_start.sdc
	$(ORFS_DECAP_TRIAL) run RUN_SCRIPT=$(PROJECT_DIR)/flow/decap_trial.tcl RUN_LOG_NAME_STEM=6_0_decap_trial > /dev/null
	$(ORFS_DECAP_TRIAL) do-gds > $(DECAP_TRIAL_CHECKS)/gds.log 2>&1
	timeout 60m python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
	    --path=$(DECAP_TRIAL_RESULTS)/6_final.gds --topcell=cabac_top --table=metal1 --mp=4 --run_mode=deep \
	    --no_feol --disable_extra_rules --run_dir=$(DECAP_TRIAL_CHECKS)/deep > $(DECAP_TRIAL_CHECKS)/deep.log 2>&1 \
	    || { tail -5 $(DECAP_TRIAL_CHECKS)/deep.log; exit 1; }
	python3 scripts/drc_cells.py $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(DECAP_TRIAL_RESULTS)/6_final.def \
	    $(DECAP_TRIAL_CHECKS)/deep/*.lyrdb
