# included by the top Makefile after flow.mk; the late change of release 1.1 on the outline revision's routed database
#
# The committed RTL, bench and scripts stay at release 1.0. The change is a set of patches in eco/ that make applies
# to a copy in build/eco/source, synthesized on its own for sign-off's equivalence, and a script on the revision's
# routed database (flow/eco.tcl) whose results stand beside the two outlines as variant eco.

ECO_DIR = $(PROJECT_DIR)/build/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))
ECO_RTL_FILES = $(patsubst $(PROJECT_DIR)/rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/cabac/eco
ECO_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/cabac/eco
ECO_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/cabac/eco
REVISION_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/cabac/reduced

include $(PROJECT_DIR)/flow/eco.mk

# the ECO runs in laypnr under the revision's flow settings, with results, reports and logs of its own
ORFS_ECO = timeout $(STAGE_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) variant=reduced FLOW_VARIANT=eco \
           OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(NUM_CORES) ECO_ROUTE_TCL=$(ECO_ROUTE_TCL)

INPUTS_eco_source = $(RTL_FILES) $(wildcard $(PROJECT_DIR)/tb/*) $(PROJECT_DIR)/design.json $(ECO_PATCHES)
INPUTS_eco_synth = $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/constraints/cabac.sdc $(ECO_RTL_FILES)
INPUTS_eco_layout = $(addprefix $(PROJECT_DIR)/flow/,eco.tcl eco_route.tcl eco.mk config.mk revision.mk) \
                    $(REVISION_RESULTS)/6_final.odb
INPUTS_eco_timing = $(addprefix $(PROJECT_DIR)/flow/,eco_extract.tcl eco_timing.tcl eco_route.tcl eco.mk final.tcl) \
                    $(PROJECT_DIR)/constraints/cabac.sdc

.PHONY: eco-source eco-synth eco eco-timing

eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_SYNTH_DIR)/cabac_top.v

# the patched copy; its design file names the copy's RTL and bench, and the committed test data
$(ECO_SOURCE)/design.json: $(STAMPS)/eco/eco_source.sha
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 -c 'import json, sys; path, prefix = sys.argv[1:]; design = json.load(open(path)); \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    open(path, "w").write(json.dumps(design, indent=2) + "\n")' $@ build/eco/source/

# synthesized again only when the patched RTL changes, not the bench
$(STAMPS)/eco/eco_synth.sha: $(ECO_SOURCE)/design.json

$(ECO_SYNTH_DIR)/cabac_top.v: $(STAMPS)/eco/eco_synth.sha
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT_DIR=$(ECO_SYNTH_DIR) NUM_CORES=$(NUM_CORES) DESIGN_NAME=cabac_top \
	    SYNTH_RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(PROJECT_DIR)/constraints/cabac.sdc \
	    timeout $(STAGE_TIMEOUT) gatesyn --run-record $(ECO_SYNTH_DIR)/synth.run.json \
	    $(PROJECT_DIR)/tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)

# the edit, placed, routed and filled on the revision's routed database (6_1_eco), then timing and repair rounds on
# a copy (6_1_fill) with the flow's final report, which writes the final database, DEF, netlist and extraction, and
# the GDS
eco: $(ECO_RESULTS)/6_final.gds

ifneq ($(variant),reduced)
$(REVISION_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) final variant=reduced
endif

$(ECO_RESULTS)/6_1_eco.odb: $(STAMPS)/eco/eco_layout.sha | $(REVISION_RESULTS)/6_final.odb
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ln -f $(REVISION_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(REVISION_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(REVISION_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(REVISION_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	@grep -E "^eco:" $(ECO_LOGS)/6_0_eco.log
	@test -s $@ || (tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1)

# Rounds of the final report, the extraction and the timing sessions, one a mode and corner. The extraction runs in
# OpenROAD, whose extractor sign-off uses: laypnr's own extractor gave the revision of release 1.0 a median 6.5% more
# capacitance and slack 40 to 120 ps away from sign-off's, while its timer on OpenROAD's extraction came within
# 2.4 ps (run record "ECO of release 1.1"). Functional setup at
# the slow corner and hold at the fast one are repaired toward their targets; a repair writes the database again
# and starts another round. The timing step fails when a target is still missed after the last round, or when a
# shift end misses.
ECO_TIMING_RUN = $(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_timing.tcl CONSTRAINTS_SDC=$(PROJECT_DIR)/constraints/cabac.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_eco.odb $(STAMPS)/eco/eco_timing.sha
	cp $(ECO_RESULTS)/6_1_eco.odb $(ECO_RESULTS)/6_1_fill.odb
	@round=1; while true; do \
	    echo "eco timing: round $$round"; \
	    $(ORFS_ECO) do-6_report > /dev/null || exit 1; \
	    env RESULTS_DIR=$(ECO_RESULTS) EXTRACT_LEFS="$(IMAGE_LEFS)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	        timeout 30m openroad -no_init -threads 1 -exit $(PROJECT_DIR)/flow/eco_extract.tcl \
	        > $(ECO_LOGS)/6_eco_extract.log 2>&1 || { tail -5 $(ECO_LOGS)/6_eco_extract.log; exit 1; }; \
	    repaired=0; \
	    for step in func:slow:$(ECO_SETUP_TARGET):1 func:fast:$(ECO_HOLD_TARGET):1 \
	                shift:slow:0:0 shift:fast:0:0; do \
	        IFS=: read mode corner target repair <<< "$$step"; \
	        $(ECO_TIMING_RUN) RUN_LOG_NAME_STEM=6_eco_timing_$${mode}_$$corner SIGNOFF_MODE=$$mode \
	            ECO_CORNER=$$corner ECO_TARGET=$$target ECO_REPAIR=$$repair \
	            ECO_TIMING_OUT=$(ECO_REPORTS)/eco_timing_$${mode}_$$corner.tsv > /dev/null || exit 1; \
	        grep "^eco timing" $(ECO_LOGS)/6_eco_timing_$${mode}_$$corner.log; \
	        if grep -q "^eco timing: repair added" $(ECO_LOGS)/6_eco_timing_$${mode}_$$corner.log; then \
	            repaired=1; break; \
	        fi; \
	    done; \
	    [ $$repaired = 0 ] && break; \
	    round=$$((round + 1)); \
	    [ $$round -le $(ECO_REPAIR_ROUNDS) ] || { echo "eco timing: FAIL, still repairing after $(ECO_REPAIR_ROUNDS) rounds"; exit 1; }; \
	done
	cat $(ECO_REPORTS)/eco_timing_{func,shift}_{slow,fast}.tsv > $(ECO_REPORTS)/eco_timing.tsv
	@awk -F'\t' '$$1 == "func" && $$2 == "slow" && $$5 < $(ECO_SETUP_TARGET) {bad++} \
	              $$1 == "func" && $$2 == "fast" && $$5 < $(ECO_HOLD_TARGET) {bad++} \
	              $$1 == "shift" && $$5 < 0 {bad++} \
	              END {if (bad) {print "eco timing: FAIL, " bad " ends below the targets"; exit 1}}' \
	    $(ECO_REPORTS)/eco_timing.tsv
	test -s $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ORFS_ECO) do-gds

.PHONY: eco-equivalence eco-equivalence-selftest

# eqcheck proves the ECO netlist equal to the patched RTL; the revision of release 1.0 must fail that proof, with
# eqcheck's exit 1 (not equal) and not 2 (no answer)
eco-equivalence: eco-synth eco
	tools/eco_equivalence.sh $(ECO_RESULTS)/6_final.odb eco

eco-equivalence-selftest: eco-synth
	@mkdir -p $(FLOW_BUILD)/checks/eco
	@if tools/eco_equivalence.sh $(REVISION_RESULTS)/6_final.odb release_1_0 > $(FLOW_BUILD)/checks/eco/equivalence_release_1_0.log 2>&1; then \
	    echo "selftest: FAIL, the revision of release 1.0 was proved equal to the patched RTL"; exit 1; \
	elif grep -q "eqcheck exit 1" $(FLOW_BUILD)/checks/eco/equivalence_release_1_0.log; then \
	    echo "selftest: the revision of release 1.0 fails the proof against the patched RTL, as it must"; \
	else tail -5 $(FLOW_BUILD)/checks/eco/equivalence_release_1_0.log; echo "selftest: FAIL, the proof ended without a verdict"; exit 1; fi
