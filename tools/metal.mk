# included by the top Makefile after spares.mk; the metal-only change of release 1.3 on release 1.2's routed
# database, through the spare cells already placed
#
# Releases 1.0 to 1.2 stay as they are. The change is a second set of patches in metal/, applied after eco/ to a
# copy in build/metal/source, synthesized on its own for sign-off's equivalence.

METAL_DIR = $(PROJECT_DIR)/build/metal
METAL_SOURCE = $(METAL_DIR)/source
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_PATCHES = $(ECO_PATCHES) $(sort $(wildcard $(PROJECT_DIR)/metal/*.patch))
METAL_RTL_FILES = $(patsubst $(PROJECT_DIR)/rtl/%,$(METAL_SOURCE)/rtl/%,$(RTL_FILES))
METAL_CONFIG := signoff/cabac_metal.toml

INPUTS_metal_source = $(RTL_FILES) $(wildcard $(PROJECT_DIR)/tb/*) $(PROJECT_DIR)/design.json $(METAL_PATCHES)
INPUTS_metal_synth = $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/constraints/cabac.sdc $(METAL_RTL_FILES)

.PHONY: metal-source metal-synth metal-bench

metal-source: $(METAL_SOURCE)/design.json
metal-synth: $(METAL_SYNTH_DIR)/cabac_top.v

# the twice-patched copy; its design file names the copy's RTL and bench, and the committed test data
$(METAL_SOURCE)/design.json: $(STAMPS)/metal/metal_source.sha
	rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/design.json $(METAL_SOURCE)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SOURCE) < $$patch || exit 1; done
	python3 -c 'import json, sys; path, prefix = sys.argv[1:]; design = json.load(open(path)); \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    open(path, "w").write(json.dumps(design, indent=2) + "\n")' $@ build/metal/source/

$(STAMPS)/metal/metal_synth.sha: $(METAL_SOURCE)/design.json

$(METAL_SYNTH_DIR)/cabac_top.v: $(STAMPS)/metal/metal_synth.sha
	rm -rf $(METAL_SYNTH_DIR) && mkdir -p $(METAL_SYNTH_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT_DIR=$(METAL_SYNTH_DIR) NUM_CORES=$(NUM_CORES) DESIGN_NAME=cabac_top \
	    SYNTH_RTL_FILES="$(METAL_RTL_FILES)" SDC_FILE=$(PROJECT_DIR)/constraints/cabac.sdc \
	    timeout $(STAGE_TIMEOUT) gatesyn --run-record $(METAL_SYNTH_DIR)/synth.run.json \
	    $(PROJECT_DIR)/tools/synth.tcl > $(METAL_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1)

metal-bench: metal-source
	signoff run $(METAL_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/metal-bench

# the change on release 1.2's routed database in laypnr, under the revision's flow settings, as variant metal
METAL_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/cabac/metal
METAL_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/cabac/metal
METAL_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/cabac/metal
METAL_CHECKS = $(FLOW_BUILD)/checks/metal

include $(PROJECT_DIR)/flow/metal.mk

ORFS_METAL = timeout $(STAGE_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) variant=reduced FLOW_VARIANT=metal \
             OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(NUM_CORES) ECO_ROUTE_TCL=$(ECO_ROUTE_TCL)

INPUTS_metal_layout = $(addprefix $(PROJECT_DIR)/flow/,metal.tcl metal.mk config.mk revision.mk) \
                      $(SPARES_RESULTS)/6_final.odb
INPUTS_metal_timing = $(addprefix $(PROJECT_DIR)/flow/,eco_extract.tcl eco_timing.tcl metal.mk final.tcl) \
                      $(PROJECT_DIR)/constraints/cabac.sdc

.PHONY: metal metal-plan

metal: $(METAL_RESULTS)/6_final.gds

ifneq ($(variant),spares)
$(SPARES_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) final variant=spares
endif

define metal_start
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	ln -f $(SPARES_RESULTS)/6_final.odb $(METAL_RESULTS)/6_0_start.odb
	cp $(SPARES_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_0_start.sdc
endef

# the plan alone: spare cells, changed nets and their neighbours, without routing
metal-plan: | $(SPARES_RESULTS)/6_final.odb
	$(metal_start)
	$(ORFS_METAL) run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal.tcl RUN_LOG_NAME_STEM=6_0_metal_plan METAL_PLAN=1 > /dev/null
	@grep -E "^metal:" $(METAL_LOGS)/6_0_metal_plan.log

$(METAL_RESULTS)/6_1_metal.odb: $(STAMPS)/metal/metal_layout.sha | $(SPARES_RESULTS)/6_final.odb
	rm -rf $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	$(metal_start)
	cp $(SPARES_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(SPARES_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(ORFS_METAL) run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal.tcl RUN_LOG_NAME_STEM=6_0_metal > /dev/null
	@grep -E "^metal: [0-9]+ (spare|routed)|^scan chain" $(METAL_LOGS)/6_0_metal.log
	@test -s $@ || (tail -20 $(METAL_LOGS)/6_0_metal.log; exit 1)

# the final report, the extraction as sign-off extracts it, and one timing session a mode and corner; nothing is
# repaired, so a target missed here fails the stage
METAL_TIMING_RUN = $(ORFS_METAL) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_timing.tcl CONSTRAINTS_SDC=$(PROJECT_DIR)/constraints/cabac.sdc

$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/6_1_metal.odb $(STAMPS)/metal/metal_timing.sha
	cp $(METAL_RESULTS)/6_1_metal.odb $(METAL_RESULTS)/6_1_fill.odb
	$(ORFS_METAL) do-6_report > /dev/null
	env RESULTS_DIR=$(METAL_RESULTS) EXTRACT_LEFS="$(IMAGE_LEFS)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    timeout 30m openroad -no_init -threads 1 -exit $(PROJECT_DIR)/flow/eco_extract.tcl \
	    > $(METAL_LOGS)/6_metal_extract.log 2>&1 || { tail -5 $(METAL_LOGS)/6_metal_extract.log; exit 1; }
	@for step in func:slow:$(METAL_SETUP_TARGET) func:fast:$(METAL_HOLD_TARGET) shift:slow:0 shift:fast:0; do \
	    IFS=: read mode corner target <<< "$$step"; \
	    $(METAL_TIMING_RUN) RUN_LOG_NAME_STEM=6_metal_timing_$${mode}_$$corner SIGNOFF_MODE=$$mode \
	        ECO_CORNER=$$corner ECO_TARGET=$$target ECO_REPAIR=0 \
	        ECO_TIMING_OUT=$(METAL_REPORTS)/eco_timing_$${mode}_$$corner.tsv > /dev/null || exit 1; \
	    grep "^eco timing" $(METAL_LOGS)/6_metal_timing_$${mode}_$$corner.log; \
	done
	cat $(METAL_REPORTS)/eco_timing_{func,shift}_{slow,fast}.tsv > $(METAL_REPORTS)/eco_timing.tsv
	@awk -F'\t' '$$1 == "func" && $$2 == "slow" && $$5 < $(METAL_SETUP_TARGET) {bad++} \
	              $$1 == "func" && $$2 == "fast" && $$5 < $(METAL_HOLD_TARGET) {bad++} \
	              $$1 == "shift" && $$5 < 0 {bad++} \
	              END {if (bad) {print "metal timing: FAIL, " bad " ends below the targets"; exit 1}}' \
	    $(METAL_REPORTS)/eco_timing.tsv
	test -s $@

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def
	$(ORFS_METAL) do-gds

# eqcheck proves the routed netlist equal to the twice-patched RTL; release 1.2's database must fail that proof
metal-equivalence: metal-synth metal
	env EQUIVALENCE_COPY=$(METAL_DIR) tools/eco_equivalence.sh $(METAL_RESULTS)/6_final.odb metal

metal-equivalence-selftest: metal-synth
	@mkdir -p $(METAL_CHECKS_DIR)
	@if env EQUIVALENCE_COPY=$(METAL_DIR) tools/eco_equivalence.sh $(SPARES_RESULTS)/6_final.odb release_1_2 \
	    > $(METAL_CHECKS_DIR)/equivalence_release_1_2.log 2>&1; then \
	    echo "selftest: FAIL, release 1.2's database was proved equal to the twice-patched RTL"; exit 1; \
	elif grep -q "eqcheck exit 1" $(METAL_CHECKS_DIR)/equivalence_release_1_2.log; then \
	    echo "selftest: release 1.2's database fails the proof against the twice-patched RTL, as it must"; \
	else tail -5 $(METAL_CHECKS_DIR)/equivalence_release_1_2.log; echo "selftest: FAIL, the proof ended without a verdict"; exit 1; fi
