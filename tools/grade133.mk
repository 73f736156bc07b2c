# included by the top Makefile after metal.mk; the 133 MHz speed grade (release 2.0, variant grade133): a new
# all-layer implementation of release 1.3's function in the tapeout part's outline and pins
#
# Releases 1.0 to 1.3 stay as they are. The grade's RTL is a third set of patches in grade133/, applied after those
# of eco/ and metal/ to a copy in build/grade133/source, whose design file gives the core clock 7.5 ns, so that
# the sign-off bench runs with +period_ns=7.5. The copy is synthesized at 7.5 ns with gatesyn.

GRADE_DIR = $(PROJECT_DIR)/build/grade133
GRADE_SOURCE = $(GRADE_DIR)/source
GRADE_SYNTH_DIR = $(GRADE_DIR)/synth
GRADE_PATCHES = $(METAL_PATCHES) $(sort $(wildcard $(PROJECT_DIR)/grade133/*.patch))
GRADE_RTL_FILES = $(patsubst $(PROJECT_DIR)/rtl/%,$(GRADE_SOURCE)/rtl/%,$(RTL_FILES))
GRADE_SDC = $(PROJECT_DIR)/constraints/cabac_133.sdc
GRADE_CONFIG := signoff/cabac_133.toml

INPUTS_grade_source = $(RTL_FILES) $(wildcard $(PROJECT_DIR)/tb/*) $(PROJECT_DIR)/design.json $(GRADE_PATCHES)
INPUTS_grade_synth = $(PROJECT_DIR)/tools/synth.tcl $(GRADE_SDC) $(GRADE_RTL_FILES)

.PHONY: grade133-source grade133-synth grade133-bench

grade133-source: $(GRADE_SOURCE)/design.json
grade133-synth: $(GRADE_SYNTH_DIR)/cabac_top.v

# the thrice-patched copy; its design file names the copy's RTL and bench, the committed test data, the grade's
# core period and its constraints
$(GRADE_SOURCE)/design.json: $(STAMPS)/grade133/grade_source.sha
	rm -rf $(GRADE_SOURCE) && mkdir -p $(GRADE_SOURCE)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/design.json $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SOURCE) < $$patch || exit 1; done
	python3 -c 'import json, sys; path, prefix = sys.argv[1:]; design = json.load(open(path)); \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    core = [clock for clock in design["clocks"] if clock["port"] == "clk"]; \
	    assert len(core) == 1 and design["clocks"][0] is core[0], "clk must be the first clock"; \
	    core[0]["period_ns"] = core[0]["target_ns"] = 7.5; \
	    design["flow"]["sdc"] = ["constraints/cabac_133.sdc"]; \
	    open(path, "w").write(json.dumps(design, indent=2) + "\n")' $@ build/grade133/source/

$(STAMPS)/grade133/grade_synth.sha: $(GRADE_SOURCE)/design.json

$(GRADE_SYNTH_DIR)/cabac_top.v: $(STAMPS)/grade133/grade_synth.sha
	rm -rf $(GRADE_SYNTH_DIR) && mkdir -p $(GRADE_SYNTH_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT_DIR=$(GRADE_SYNTH_DIR) NUM_CORES=$(NUM_CORES) DESIGN_NAME=cabac_top \
	    SYNTH_RTL_FILES="$(GRADE_RTL_FILES)" SDC_FILE=$(GRADE_SDC) \
	    timeout $(STAGE_TIMEOUT) gatesyn --run-record $(GRADE_SYNTH_DIR)/synth.run.json \
	    $(PROJECT_DIR)/tools/synth.tcl > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(GRADE_SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(GRADE_SYNTH_DIR)/synth.log || true

# the locked bench on the grade's copy, at the grade's core period
grade133-bench: grade133-source
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/grade133-bench

# The grade's final layout: the flow's finish, then rounds of the final report, OpenROAD's extraction as sign-off
# extracts it (flow/eco_extract.tcl) and a timing session a mode and corner (flow/eco_timing.tcl), which repairs
# functional setup at the slow corner and hold at the fast one toward their targets in a session of edits on the
# routed database; a repair writes the database again and starts another round. The stage fails when a target is
# still missed after the last round, or when a shift end misses.
GRADE_ECO_ROUNDS = 4
GRADE_SETUP_TARGET = 0.02
GRADE_HOLD_TARGET = 0.02
GRADE_TIMING_RUN = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_timing.tcl CONSTRAINTS_SDC=$(GRADE_SDC) \
                   ECO_ROUTE_TCL=$(PROJECT_DIR)/flow/eco_route.tcl
# before the rounds, a clock leaf with sinks beyond this reach of its driver gets a second buffer at them
# (flow/grade133_clock_leaves.tcl)
GRADE_CLOCK_LEAF_REACH_UM = 600

ifeq ($(variant),grade133)
$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb $(STAMPS)/$(variant)/final.sha
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/grade133_clock_leaves.tcl RUN_LOG_NAME_STEM=6_clock_leaves \
	    CONSTRAINTS_SDC=$(GRADE_SDC) ECO_ROUTE_TCL=$(PROJECT_DIR)/flow/eco_route.tcl \
	    CLOCK_LEAF_REACH_UM=$(GRADE_CLOCK_LEAF_REACH_UM) > /dev/null
	@grep "^clock leaves" $(LOGS)/6_clock_leaves.log
	@round=1; while true; do \
	    echo "grade133 timing: round $$round"; \
	    $(ORFS) do-6_report > /dev/null || exit 1; \
	    env RESULTS_DIR=$(RESULTS) EXTRACT_LEFS="$(IMAGE_LEFS)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	        timeout 30m openroad -no_init -threads 1 -exit $(PROJECT_DIR)/flow/eco_extract.tcl \
	        > $(LOGS)/6_eco_extract.log 2>&1 || { tail -5 $(LOGS)/6_eco_extract.log; exit 1; }; \
	    repaired=0; \
	    for step in func:slow:$(GRADE_SETUP_TARGET):1 func:fast:$(GRADE_HOLD_TARGET):1 shift:slow:0:0 shift:fast:0:0; do \
	        IFS=: read mode corner target repair <<< "$$step"; \
	        $(GRADE_TIMING_RUN) RUN_LOG_NAME_STEM=6_eco_timing_$${mode}_$$corner SIGNOFF_MODE=$$mode \
	            ECO_CORNER=$$corner ECO_TARGET=$$target ECO_REPAIR=$$repair \
	            ECO_TIMING_OUT=$(REPORTS)/eco_timing_$${mode}_$$corner.tsv > /dev/null || exit 1; \
	        grep "^eco timing" $(LOGS)/6_eco_timing_$${mode}_$$corner.log; \
	        if grep -q "^eco timing: repair added" $(LOGS)/6_eco_timing_$${mode}_$$corner.log; then \
	            repaired=1; break; \
	        fi; \
	    done; \
	    [ $$repaired = 0 ] && break; \
	    round=$$((round + 1)); \
	    [ $$round -le $(GRADE_ECO_ROUNDS) ] || { echo "grade133 timing: FAIL, still repairing after $(GRADE_ECO_ROUNDS) rounds"; exit 1; }; \
	done
	cat $(REPORTS)/eco_timing_{func,shift}_{slow,fast}.tsv > $(REPORTS)/eco_timing.tsv
	@awk -F'\t' '$$1 == "func" && $$2 == "slow" && $$5 < $(GRADE_SETUP_TARGET) {bad++} \
	              $$1 == "func" && $$2 == "fast" && $$5 < $(GRADE_HOLD_TARGET) {bad++} \
	              $$1 == "shift" && $$5 < 0 {bad++} \
	              END {if (bad) {print "grade133 timing: FAIL, " bad " ends below the targets"; exit 1}}' \
	    $(REPORTS)/eco_timing.tsv
	test -s $@

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds
endif

# the grade's routed netlist proved equal to its thrice-patched RTL, scan held off; release 1.2's database must fail
# the same proof (its ID and crossing differ)
.PHONY: grade133-equivalence grade133-equivalence-selftest
grade133-equivalence: grade133-synth
	env EQUIVALENCE_COPY=$(GRADE_DIR) tools/eco_equivalence.sh $(GRADE_RESULTS)/6_final.odb grade133

grade133-equivalence-selftest: grade133-synth
	@mkdir -p $(GRADE_CHECKS)
	@if env EQUIVALENCE_COPY=$(GRADE_DIR) tools/eco_equivalence.sh $(SPARES_RESULTS)/6_final.odb grade133_release_1_2 \
	    > $(GRADE_CHECKS)/equivalence_release_1_2.log 2>&1; then \
	    echo "selftest: FAIL, release 1.2's database was proved equal to the grade's RTL"; exit 1; \
	elif grep -q "eqcheck exit 1" $(GRADE_CHECKS)/equivalence_release_1_2.log; then \
	    echo "selftest: release 1.2's database fails the proof against the grade's RTL, as it must"; \
	else tail -5 $(GRADE_CHECKS)/equivalence_release_1_2.log; echo "selftest: FAIL, the proof ended without a verdict"; exit 1; fi
