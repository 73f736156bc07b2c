# Brookite CABAC decoder: build, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := ci

variant ?= base
CONFIG := signoff/cabac.toml
REVISION_CONFIG := signoff/cabac_revision.toml
ECO_CONFIG := signoff/cabac_eco.toml
SIGNOFF_OUT := build/signoff

include tools/flow.mk
include tools/eco.mk
include tools/spares.mk
include tools/metal.mk
include tools/grade133.mk
include tools/abort_offsets.mk
include tools/threads_bench.mk
include formal/proof.mk
include tools/grade133_mutants.mk

PLATFORM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

.PHONY: cases model-check bench mutants reset-check reset-domains scan-check check-floorplan check-floorplan-selftest equivalence ci ci-flow signoff pictures eco-picture clock-arrivals eco-bench eco-checks eco-pins eco-pins-selftest eco-correlation eco-correlation-selftest

# reference model and generated cases
cases:
	python3 model/gen_cases.py

model-check:
	python3 model/check.py

# testbench and mutants through the sign-off command
bench:
	signoff run $(CONFIG) -D variant=$(variant) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) -D variant=$(variant) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/mutants

# own checks
reset-check:
	tools/reset_x.sh

scan-check: place
	tools/scan_flush.sh $(variant)

# every register cleared asynchronously only by its own domain's reset
SRAM_LIBS = $(foreach macro,2P_512x32 2P_512x16 1P_256x64 1P_512x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
RDC_NETLIST ?= $(SYNTH_DIR)/cabac_top.v
RDC_LOG ?= $(FLOW_BUILD)/checks/reset_domains.log

reset-domains: $(SYNTH_DIR)/cabac_top.v
	@mkdir -p $(dir $(RDC_LOG))
	env RDC_NETLIST=$(RDC_NETLIST) RDC_TOP=cabac_top RDC_LEFS="$(PLATFORM_LEFS)" \
	    RDC_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS)" \
	    timeout 10m openroad -no_init -threads 1 -exit scripts/check_reset_domains.tcl > $(RDC_LOG) 2>&1; \
	    status=$$?; grep -E "^(FAIL|note|netlist|cells|flops|distinct|reset sources|violations|  |reset domain)" $(RDC_LOG); exit $$status

CHECK_STAGE ?= place
CHECK_DEF = $(RESULTS)/$(if $(filter final,$(CHECK_STAGE)),6_final.def,3_place.def)

check-floorplan: place
	env CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE) CHECK_VARIANT=$(variant) CHECK_CONFIG=flow/config.mk \
	    CHECK_LEFS="$(PLATFORM_LEFS)" CHECK_POSITIONS=$(FLOW_BUILD)/positions_$(CHECK_STAGE) \
	    timeout 20m openroad -no_init -exit scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan_$(CHECK_STAGE).log 2>&1; \
	    status=$$?; grep -E "^(pass|FAIL|chain|note|floorplan check)" $(REPORTS)/check_floorplan_$(CHECK_STAGE).log; exit $$status

# the floorplan check must fail on a bad input: one east pin of the placed reduced outline moved by one track
check-floorplan-selftest: place
	@test -s $(FLOW_BUILD)/positions_place.base || (echo "selftest: no base positions to compare with"; exit 1)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    pattern = r"(- ahb_hrdata\[0\] \+ NET[^;]*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)"; \
	    moved, count = re.subn(pattern, lambda m: m.group(1) + m.group(2) + " " + str(int(m.group(3)) + 840), text, count=1); \
	    sys.exit("selftest: no pin to move") if count != 1 else open(sys.argv[2], "w").write(moved)' \
	    $(FLOW_BUILD)/results/ihp-sg13g2/cabac/reduced/3_place.def $(FLOW_BUILD)/selftest_moved_pin.def
	cp $(FLOW_BUILD)/positions_place.base $(FLOW_BUILD)/selftest_positions.base
	cp $(FLOW_BUILD)/positions_place.base.height $(FLOW_BUILD)/selftest_positions.base.height
	env CHECK_DEF=$(FLOW_BUILD)/selftest_moved_pin.def CHECK_STAGE=place CHECK_VARIANT=reduced CHECK_CONFIG=flow/config.mk \
	    CHECK_LEFS="$(PLATFORM_LEFS)" CHECK_POSITIONS=$(FLOW_BUILD)/selftest_positions \
	    timeout 20m openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/selftest_floorplan.log 2>&1; \
	    status=$$?; grep -E "^FAIL.*ahb_hrdata" $(FLOW_BUILD)/selftest_floorplan.log; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL pin:ahb_hrdata.*0.* differs" $(FLOW_BUILD)/selftest_floorplan.log; then \
	        echo "selftest: the floorplan check fails on a moved pin, as it must"; \
	    else echo "selftest: FAIL, the floorplan check did not catch the moved pin"; exit 1; fi

# the final floorplan check must fail on two SRAMs that meet: bitstream buffer 1 of the final base layout moved back
# down onto bitstream buffer 0
.PHONY: check-floorplan-space-selftest
check-floorplan-space-selftest:
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)); \
	    pattern = r"(- buffer\\\[1\\\]\.u_buffer\.u_sram\.u_macro RM_IHPSG13_\w+ \+ (?:FIRM|FIXED|PLACED) \( )(\d+) (\d+)"; \
	    moved, count = re.subn(pattern, lambda m: m.group(1) + m.group(2) + " " + str(int(m.group(3)) - round(1.89 * units)), \
	                           text, count=1); \
	    sys.exit("selftest: no SRAM to move") if count != 1 else open(sys.argv[2], "w").write(moved)' \
	    $(FLOW_BUILD)/results/ihp-sg13g2/cabac/base/6_final.def $(FLOW_BUILD)/selftest_macro_space.def
	env CHECK_DEF=$(FLOW_BUILD)/selftest_macro_space.def CHECK_STAGE=final CHECK_VARIANT=base CHECK_CONFIG=flow/config.mk \
	    CHECK_LEFS="$(PLATFORM_LEFS)" timeout 20m openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/selftest_macro_space.log 2>&1; \
	    status=$$?; grep -E "^FAIL macros" $(FLOW_BUILD)/selftest_macro_space.log; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL macros buffer.*1.*stand 0.000 um apart" $(FLOW_BUILD)/selftest_macro_space.log; then \
	        echo "selftest: the final floorplan check fails on two SRAMs that meet, as it must"; \
	    else echo "selftest: FAIL, the final floorplan check did not catch two SRAMs that meet"; exit 1; fi

# the continuous-integration set: bench and mutants of the base, the base outline placed and checked with its
# equivalence and early check, and the 133 MHz grade's bench, placement, scan flush, early check and crossing
# injection bench, the tests written for survivors of its own mutant draw and the directed aborts on its synthesized
# netlist, and the self-test of the SRAM cut-out check with the kit's main deck. The outline revision and the releases
# after it are checked in make signoff.
ci: model-check mutants reset-check
	rm -f $(FLOW_BUILD)/positions_*
	$(MAKE) reset-domains
	$(MAKE) ci-flow variant=base
	$(MAKE) grade133-ci

.PHONY: grade133-ci
grade133-ci: grade133-synth
	$(MAKE) grade133-bench
	$(MAKE) place variant=grade133
	env STITCH_LOG=$(GRADE_LOGS)/3_1_place_gp_skip_io.log tools/scan_flush.sh grade133
	$(MAKE) early variant=grade133
	$(MAKE) grade133-crossing-inject grade133-reset-delay grade133-hclk-bench grade133-survivors grade133-abort-gates-synth
	$(MAKE) macro-drc-selftest MACRO_DRC_DECKS=main MACRO_DRC_JOBS=4

ci-flow: place check-floorplan scan-check equivalence early

equivalence: place
	tools/equivalence.sh $(variant)

# the documents' layout pictures, from the routed DEF of each outline, and the congestion pictures of global
# routing from the flow's reports
pictures:
	for outline in base reduced; do \
	    env QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1000 \
	        IMAGE_DEF=$(FLOW_BUILD)/results/ihp-sg13g2/cabac/$$outline/6_final.def IMAGE_PNG=doc/layout_$$outline.png \
	        IMAGE_LEFS="$(PLATFORM_LEFS)" timeout 20m openroad -gui -no_init -exit flow/picture.tcl > /dev/null || exit 1; \
	    env QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1200 \
	        IMAGE_DEF=$(FLOW_BUILD)/results/ihp-sg13g2/cabac/$$outline/4_cts.def \
	        IMAGE_REPORT=$(FLOW_BUILD)/reports/ihp-sg13g2/cabac/$$outline/congestion.rpt IMAGE_PNG=runs/congestion_$$outline.png \
	        IMAGE_LEFS="$(PLATFORM_LEFS)" timeout 20m openroad -gui -no_init -exit flow/congestion.tcl > /dev/null || exit 1; \
	done

# the release 1.1 change on the ECO's routed layout: the new cells highlighted, with the wires of their nets
eco-picture:
	env QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1000 IMAGE_DEF=$(FLOW_BUILD)/results/ihp-sg13g2/cabac/eco/6_final.def \
	    IMAGE_PNG=doc/layout_eco.png IMAGE_LEFS="$(PLATFORM_LEFS)" timeout 20m openroad -gui -no_init -exit flow/eco_picture.tcl

# every level from a clean checkout to GDS and views, ECO, spares, metal change and the 133 MHz grade included, then
# the sign-off command on the six configurations, each with its own, and the own checks on the routed designs. The
# grade depends on no other level, so its layout is built beside the chain of releases 1.0 to 1.3, on fewer cores.
# The sign-off runs go three at a time, the grade's first, each on SIGNOFF_JOBS threads, to keep the cores and the
# memory within the machine's; a run starts a minute after the one before, so that no two write at once.
SIGNOFF_JOBS ?= 5
SIGNOFF_ARGS ?=
SIGNOFF_RUN = signoff run -D flow=$(notdir $(FLOW_BUILD)) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
SIGNOFF_CONFIGS = grade133:$(GRADE_CONFIG) base:$(CONFIG):-D:variant=base reduced:$(REVISION_CONFIG):-D:variant=reduced \
                  eco:$(ECO_CONFIG) spares:$(SPARES_CONFIG) metal:$(METAL_CONFIG)
GRADE_BUILD_CORES ?= 6
# the own checks run alone after sign-off, so the mutant draw takes eight cores there, and the SRAM cut-out check
# twelve
SIGNOFF_MUTANT_JOBS ?= 8
MACRO_DRC_SIGNOFF_JOBS ?= 12

signoff:
	@mkdir -p $(SIGNOFF_OUT) $(FLOW_BUILD)
	$(MAKE) grade133-source eco-source metal-source
	{ $(MAKE) grade133-synth NUM_CORES=$(GRADE_BUILD_CORES) && \
	  $(MAKE) final views variant=grade133 NUM_CORES=$(GRADE_BUILD_CORES); } > $(FLOW_BUILD)/grade133_build.log 2>&1 & grade=$$!; \
	$(MAKE) final views variant=base && \
	$(MAKE) final views variant=reduced && \
	$(MAKE) eco-synth && $(MAKE) final views variant=eco && \
	$(MAKE) final views variant=spares && \
	$(MAKE) metal-synth && $(MAKE) final views variant=metal; chain=$$?; \
	wait $$grade; grade_status=$$?; \
	[ $$grade_status = 0 ] || tail -20 $(FLOW_BUILD)/grade133_build.log; \
	exit $$((chain || grade_status))
	$(MAKE) pictures eco-picture spares-picture metal-picture grade133-picture
	$(MAKE) databases-rebuilt databases-rebuilt-selftest
	@status=0; running=0; \
	for entry in $(SIGNOFF_CONFIGS); do \
	    IFS=: read -r name config args <<< "$$entry"; \
	    if [ $$running -ge 3 ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	    echo "sign-off: $$name started at $$(date +%T)"; \
	    $(SIGNOFF_RUN) $$config $${args//:/ } --out $(SIGNOFF_OUT)/$$name > $(SIGNOFF_OUT)/$$name.log 2>&1 & \
	    running=$$((running + 1)); sleep 60; \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	grep -E "^(FAIL|SIGNOFF)" -A2 $(foreach entry,$(SIGNOFF_CONFIGS),$(SIGNOFF_OUT)/$(firstword $(subst :, ,$(entry))).log); \
	exit $$status
	$(MAKE) macro-drc-all macro-drc-selftest check-floorplan-space-selftest MACRO_DRC_JOBS=$(MACRO_DRC_SIGNOFF_JOBS)
	$(MAKE) reset-check
	rm -f $(FLOW_BUILD)/positions_final.*
	for outline in base reduced; do \
	    $(MAKE) reset-domains RDC_NETLIST=$(FLOW_BUILD)/results/ihp-sg13g2/cabac/$$outline/6_final.v \
	        RDC_LOG=$(FLOW_BUILD)/checks/reset_domains_$$outline.log || exit 1; \
	    $(MAKE) scan-check variant=$$outline NETLIST=$(FLOW_BUILD)/results/ihp-sg13g2/cabac/$$outline/6_final.v || exit 1; \
	    $(MAKE) check-floorplan variant=$$outline CHECK_STAGE=final || exit 1; \
	    mkdir -p $(FLOW_BUILD)/checks/reset_x_$$outline; \
	    cp $(FLOW_BUILD)/results/ihp-sg13g2/cabac/$$outline/6_final.v $(FLOW_BUILD)/checks/reset_x_$$outline/cabac_top.v; \
	    tools/reset_x.sh $(FLOW_BUILD)/checks/reset_x_$$outline/cabac_top.v || exit 1; \
	done
	$(MAKE) check-floorplan variant=base
	$(MAKE) check-floorplan-selftest
	$(MAKE) eco-checks eco-correlation eco-correlation-selftest
	$(MAKE) spares-checks spares-correlation spares-correlation-selftest
	$(MAKE) metal-checks metal-correlation metal-correlation-selftest
	$(MAKE) grade133-checks grade133-pin-source-check grade133-correlation grade133-correlation-selftest grade133-sram-ports \
	    grade133-equivalence grade133-equivalence-selftest grade133-hclk-gates grade133-coverage \
	    grade133-abort-offsets grade133-abort-offsets-selftest grade133-abort-gates grade133-abort-gates-selftest \
    grade133-threads grade133-threads-selftest \
	    grade133-assertion-proof grade133-assertion-proof-selftest grade133-mutants grade133-mutants-selftest \
	    grade133-survivors grade133-survivors-selftest grade133-level-scan-proof MUTANT_JOBS=$(SIGNOFF_MUTANT_JOBS)
	status=0; for outline in base reduced eco spares metal grade133; do $(MAKE) check-views variant=$$outline || status=1; done; \
	    exit $$status

# clock arrivals of the registers, clock gates and SRAM clock pins of each routed outline at the slow corner
clock-arrivals:
	@mkdir -p $(FLOW_BUILD)/checks
	for outline in base reduced; do \
	    results=$(FLOW_BUILD)/results/ihp-sg13g2/cabac/$$outline; \
	    env ARRIVAL_CORNER=slow ARRIVAL_LEFS="$(PLATFORM_LEFS)" ARRIVAL_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS)" \
	        ARRIVAL_DEF=$$results/6_final.def ARRIVAL_SDC=$$results/6_final.sdc ARRIVAL_SPEF=$$results/6_final_slow.spef \
	        timeout 20m openroad -no_init -threads 1 -exit scripts/clock_arrivals.tcl \
	        > $(FLOW_BUILD)/checks/clock_arrivals_$$outline.log 2>&1 || exit 1; \
	    echo "$$outline:"; grep -A4 "^corner" $(FLOW_BUILD)/checks/clock_arrivals_$$outline.log; \
	done

# the ECO of release 1.1 (tools/eco.mk): its own checks on the routed database
ECO_CHECKS = $(FLOW_BUILD)/checks/eco

# the pin table of the ECO equals that of the revision
eco-pins: eco
	@mkdir -p $(ECO_CHECKS)
	@for outline in reduced eco; do \
	    $(PIN_ORDER) PIN_NETLIST=$(FLOW_BUILD)/results/ihp-sg13g2/cabac/$$outline/6_final.v \
	        PIN_DEF=$(FLOW_BUILD)/results/ihp-sg13g2/cabac/$$outline/6_final.def PIN_TABLE=$(ECO_CHECKS)/pins_$$outline.csv \
	        $(PIN_ORDER_RUN) > $(ECO_CHECKS)/pins_$$outline.log 2>&1 || { grep -E "^(FAIL|Error)" $(ECO_CHECKS)/pins_$$outline.log; exit 1; }; \
	done
	@if cmp -s $(ECO_CHECKS)/pins_reduced.csv $(ECO_CHECKS)/pins_eco.csv; then \
	    echo "eco pins: PASS, $$(($$(wc -l < $(ECO_CHECKS)/pins_eco.csv) - 1)) pins equal the revision's"; \
	else diff $(ECO_CHECKS)/pins_reduced.csv $(ECO_CHECKS)/pins_eco.csv | head; echo "eco pins: FAIL"; exit 1; fi

# the comparison must fail on an ECO layout with one east pin moved along its edge by one track
eco-pins-selftest: eco-pins
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    pattern = r"(- ahb_hrdata\[0\] \+ NET[^;]*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)"; \
	    moved, count = re.subn(pattern, lambda m: m.group(1) + m.group(2) + " " + str(int(m.group(3)) + 840), text, count=1); \
	    sys.exit("selftest: no pin to move") if count != 1 else open(sys.argv[2], "w").write(moved)' \
	    $(ECO_RESULTS)/6_final.def $(ECO_CHECKS)/selftest_moved_pin.def
	@$(PIN_ORDER) PIN_NETLIST=$(ECO_RESULTS)/6_final.v PIN_DEF=$(ECO_CHECKS)/selftest_moved_pin.def \
	    PIN_TABLE=$(ECO_CHECKS)/pins_selftest.csv $(PIN_ORDER_RUN) > $(ECO_CHECKS)/pins_selftest.log 2>&1 \
	    || { grep -E "^(FAIL|Error)" $(ECO_CHECKS)/pins_selftest.log; exit 1; }
	@if ! cmp -s $(ECO_CHECKS)/pins_reduced.csv $(ECO_CHECKS)/pins_selftest.csv \
	    && diff $(ECO_CHECKS)/pins_reduced.csv $(ECO_CHECKS)/pins_selftest.csv | grep -q "^> ahb_hrdata\[0\],"; then \
	    echo "selftest: the pin comparison fails on the moved pin, as it must"; \
	else echo "selftest: FAIL, the pin comparison missed the moved pin"; exit 1; fi

# the bench of the patched copy through the sign-off command
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco-bench

# the own checks on the ECO's routed design: the four-state reset run and the reset domains on its netlist, the scan
# flush through every chain with the lengths that the ECO traced, the pin table, and the proof against the patched RTL
eco-checks: eco-pins eco-pins-selftest
	@mkdir -p $(ECO_CHECKS)
	cp $(ECO_RESULTS)/6_final.v $(ECO_CHECKS)/cabac_top.v
	tools/reset_x.sh $(ECO_CHECKS)/cabac_top.v
	$(MAKE) reset-domains RDC_NETLIST=$(ECO_RESULTS)/6_final.v RDC_LOG=$(FLOW_BUILD)/checks/reset_domains_eco.log
	env NETLIST=$(ECO_RESULTS)/6_final.v STITCH_LOG=$(ECO_LOGS)/6_0_eco.log tools/scan_flush.sh eco
	$(MAKE) eco-equivalence eco-equivalence-selftest

# the ECO stage's worst ends against sign-off's, within 20 ps; it must fail on the stage's figures shifted by 30 ps
eco-correlation:
	python3 scripts/eco_correlation.py $(ECO_REPORTS)/eco_timing.tsv $(SIGNOFF_OUT)/eco 20

eco-correlation-selftest:
	@mkdir -p $(ECO_CHECKS)
	awk -F'\t' 'BEGIN {OFS = "\t"} NR == 1 {$$5 = $$5 + 0.030} {print}' $(ECO_REPORTS)/eco_timing.tsv \
	    > $(ECO_CHECKS)/selftest_timing.tsv
	@if python3 scripts/eco_correlation.py $(ECO_CHECKS)/selftest_timing.tsv $(SIGNOFF_OUT)/eco 20 \
	    > $(ECO_CHECKS)/selftest_correlation.log 2>&1; then \
	    echo "selftest: FAIL, the comparison passed a stage figure 30 ps off"; exit 1; \
	elif grep -q "FAIL$$" $(ECO_CHECKS)/selftest_correlation.log; then \
	    echo "selftest: the comparison fails on a stage figure 30 ps off, as it must"; \
	else cat $(ECO_CHECKS)/selftest_correlation.log; echo "selftest: FAIL, no end was judged"; exit 1; fi

# the own checks on the spares stage's routed design (release 1.2): the four-state reset run, the reset domains,
# the scan flush through every chain with the lengths that release 1.1's ECO traced, the pin table against the
# revision's, the proof against the patched RTL, the distance of each control register to the spares, and the
# decap cells by kind and place
SPARES_CONFIG := signoff/cabac_spares.toml
SPARE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
SPARE_DISTANCE_RUN = timeout 20m openroad -no_init -threads 1 -exit scripts/spare_distance.tcl

.PHONY: spares-checks spares-pins spare-distance spare-distance-selftest decap-capacitance decap-report \
        spares-correlation spares-correlation-selftest spares-picture reset-domains-selftest

spares-checks: spares-pins spare-distance spare-distance-selftest decap-report reset-domains-selftest
	@mkdir -p $(SPARES_CHECKS)
	cp $(SPARES_RESULTS)/6_final.v $(SPARES_CHECKS)/cabac_top.v
	tools/reset_x.sh $(SPARES_CHECKS)/cabac_top.v
	$(MAKE) reset-domains RDC_NETLIST=$(SPARES_RESULTS)/6_final.v RDC_LOG=$(FLOW_BUILD)/checks/reset_domains_spares.log
	env NETLIST=$(SPARES_RESULTS)/6_final.v STITCH_LOG=$(ECO_LOGS)/6_0_eco.log tools/scan_flush.sh spares
	tools/eco_equivalence.sh $(SPARES_RESULTS)/6_final.odb spares

spares-pins: spares
	@mkdir -p $(SPARES_CHECKS)
	@for outline in reduced spares; do \
	    $(PIN_ORDER) PIN_NETLIST=$(FLOW_BUILD)/results/ihp-sg13g2/cabac/$$outline/6_final.v \
	        PIN_DEF=$(FLOW_BUILD)/results/ihp-sg13g2/cabac/$$outline/6_final.def PIN_TABLE=$(SPARES_CHECKS)/pins_$$outline.csv \
	        $(PIN_ORDER_RUN) > $(SPARES_CHECKS)/pins_$$outline.log 2>&1 || { grep -E "^(FAIL|Error)" $(SPARES_CHECKS)/pins_$$outline.log; exit 1; }; \
	done
	@if cmp -s $(SPARES_CHECKS)/pins_reduced.csv $(SPARES_CHECKS)/pins_spares.csv; then \
	    echo "spares pins: PASS, $$(($$(wc -l < $(SPARES_CHECKS)/pins_spares.csv) - 1)) pins equal the revision's"; \
	else diff $(SPARES_CHECKS)/pins_reduced.csv $(SPARES_CHECKS)/pins_spares.csv | head; echo "spares pins: FAIL"; exit 1; fi

spare-distance: spares
	@mkdir -p $(SPARES_CHECKS)
	env SPARE_DEF=$(SPARES_RESULTS)/6_final.def SPARE_LEFS="$(SPARE_LEFS)" $(SPARE_DISTANCE_RUN) \
	    > $(SPARES_CHECKS)/spare_distance.log 2>&1; status=$$?; \
	    grep -E "^(spare distance|FAIL)" $(SPARES_CHECKS)/spare_distance.log; exit $$status

# the distance check must fail on a layout whose control groups lost their xor2 spares
spare-distance-selftest: spares
	@mkdir -p $(SPARES_CHECKS)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    control = set(re.findall(r"spares: (spare_\d+) control", open(sys.argv[3]).read())); \
	    pattern = r"\n    - (spare_\d+)_xor2 [^;]*;"; \
	    kept, count = re.subn(pattern, lambda m: "" if m.group(1) in control else m.group(0), text); \
	    kept = re.sub(r" \( (spare_\d+)_xor2 \w+ \)", lambda m: "" if m.group(1) in control else m.group(0), kept); \
	    sys.exit("selftest: no control groups") if not control else open(sys.argv[2], "w").write(kept)' \
	    $(SPARES_RESULTS)/6_final.def $(SPARES_CHECKS)/selftest_no_xor2.def $(SPARES_LOGS)/6_0_spares.log
	@if env SPARE_DEF=$(SPARES_CHECKS)/selftest_no_xor2.def SPARE_LEFS="$(SPARE_LEFS)" $(SPARE_DISTANCE_RUN) \
	    > $(SPARES_CHECKS)/selftest_distance.log 2>&1; then \
	    echo "selftest: FAIL, the distance check passed a layout without the control groups' xor2 spares"; exit 1; \
	elif grep -q "^spare distance: FAIL" $(SPARES_CHECKS)/selftest_distance.log; then \
	    echo "selftest: the distance check fails without the control groups' xor2 spares, as it must"; \
	else tail -5 $(SPARES_CHECKS)/selftest_distance.log; echo "selftest: FAIL, the check ended without a verdict"; exit 1; fi

# capacitance of the kit's decap cells, from the kit's models in the circuit simulator
decap-capacitance:
	@mkdir -p $(SPARES_CHECKS)/decap
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit scripts/decap_capacitance.sp $(SPARES_CHECKS)/decap/
	cd $(SPARES_CHECKS)/decap && env PDK=ihp-sg13g2 timeout 5m ngspice -b decap_capacitance.sp > decap_capacitance.log 2>&1
	@grep -E "^decap_[48]_ff = " $(SPARES_CHECKS)/decap/decap_capacitance.log | tee $(SPARES_CHECKS)/decap/values.txt
	@test $$(wc -l < $(SPARES_CHECKS)/decap/values.txt) -eq 2 || (echo "decap capacitance: FAIL, no result"; exit 1)

decap-report: decap-capacitance spares
	env DECAP_DEF=$(SPARES_RESULTS)/6_final.def DECAP_LEFS="$(SPARE_LEFS)" \
	    DECAP_CAPACITANCE_FF="$$(awk '{printf "sg13g2_%s %s ", substr($$1, 1, 7), $$3}' $(SPARES_CHECKS)/decap/values.txt)" \
	    timeout 20m openroad -no_init -threads 1 -exit scripts/decap_report.tcl > $(SPARES_CHECKS)/decap_report.log 2>&1; \
	    status=$$?; grep -E "^decap report" $(SPARES_CHECKS)/decap_report.log; exit $$status

# the stage's worst ends against sign-off's, within 20 ps, and the comparison's own failure on a shifted figure
spares-correlation:
	python3 scripts/eco_correlation.py $(SPARES_REPORTS)/eco_timing.tsv $(SIGNOFF_OUT)/spares 20

spares-correlation-selftest:
	@mkdir -p $(SPARES_CHECKS)
	awk -F'\t' 'BEGIN {OFS = "\t"} NR == 1 {$$5 = $$5 + 0.030} {print}' $(SPARES_REPORTS)/eco_timing.tsv \
	    > $(SPARES_CHECKS)/selftest_timing.tsv
	@if python3 scripts/eco_correlation.py $(SPARES_CHECKS)/selftest_timing.tsv $(SIGNOFF_OUT)/spares 20 \
	    > $(SPARES_CHECKS)/selftest_correlation.log 2>&1; then \
	    echo "selftest: FAIL, the comparison passed a stage figure 30 ps off"; exit 1; \
	elif grep -q "FAIL$$" $(SPARES_CHECKS)/selftest_correlation.log; then \
	    echo "selftest: the comparison fails on a stage figure 30 ps off, as it must"; \
	else cat $(SPARES_CHECKS)/selftest_correlation.log; echo "selftest: FAIL, no end was judged"; exit 1; fi

# release 1.2's spare groups on the layout, control groups in the first highlight colour
spares-picture:
	env QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1200 IMAGE_DEF=$(SPARES_RESULTS)/6_final.def \
	    IMAGE_LOG=$(SPARES_LOGS)/6_0_spares.log IMAGE_PNG=$(PROJECT_DIR)/doc/layout_spares.png IMAGE_LEFS="$(PLATFORM_LEFS)" \
	    timeout 20m openroad -gui -no_init -exit flow/spares_picture.tcl

# the reset-domain check must fail on a spare register whose clock is tied off but whose clear is a functional reset
reset-domains-selftest: spares
	@mkdir -p $(SPARES_CHECKS)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    nets = re.findall(r"sg13g2_sdfrbpq_1 .u_core_regs\S+ +\([^;]*?\.RESET_B\(([^)]+)\)", text); \
	    bad, count = re.subn(r"(spare_00_flop \(.CLK\([^)]*\),\s*\.RESET_B\()spare_00_high_0\)", \
	        lambda m: m.group(1) + nets[0] + ")", text) if nets else (text, 0); \
	    sys.exit("selftest: no spare register to rewire") if count != 1 else open(sys.argv[2], "w").write(bad)' \
	    $(SPARES_RESULTS)/6_final.v $(SPARES_CHECKS)/selftest_reset.v
	@if $(MAKE) --no-print-directory reset-domains RDC_NETLIST=$(SPARES_CHECKS)/selftest_reset.v \
	    RDC_LOG=$(SPARES_CHECKS)/selftest_reset_domains.log > /dev/null 2>&1; then \
	    echo "selftest: FAIL, the reset-domain check passed a spare register on a functional reset"; exit 1; \
	elif grep -q "^FAIL flop spare_00_flop has its clock tied off but a clear" $(SPARES_CHECKS)/selftest_reset_domains.log; then \
	    echo "selftest: the reset-domain check fails on a spare register on a functional reset, as it must"; \
	else tail -3 $(SPARES_CHECKS)/selftest_reset_domains.log; echo "selftest: FAIL, no verdict on the spare register"; exit 1; fi

# The kit's main and maximal DRC decks on cut-outs of a final GDS around each of its 13 SRAMs (scripts/macro_drc.py).
# Sign-off takes the kit's SRAMs as black boxes and leaves the maximal deck's extra rules out over 10,000 cells, so
# that it does not see two SRAMs that stand too close. make signoff runs it on all six layouts. The self-test runs
# it on two pairs of the kit's SRAMs that abut back to back: it must fail on NW.b and M2.b, and must count the
# Metal1 pin shapes that the kit's single-port SRAMs draw off grid as the kit's own while still failing on M2.b.
MACRO_DRC_DIR = $(FLOW_BUILD)/checks/macro_drc
MACRO_DRC_JOBS ?= 8
MACRO_DRC_DECKS ?= main,maximal
MACRO_DRC = python3 scripts/macro_drc.py --jobs $(MACRO_DRC_JOBS) --threads 1 --decks $(MACRO_DRC_DECKS)

.PHONY: macro-drc macro-drc-all macro-drc-selftest

macro-drc:
	@mkdir -p $(MACRO_DRC_DIR)
	test -s $(RESULTS)/6_final.gds
	$(MACRO_DRC) --gds $(RESULTS)/6_final.gds --top cabac_top --macros 13 --out $(MACRO_DRC_DIR)/$(variant) \
	    --alone $(MACRO_DRC_DIR)/alone > $(MACRO_DRC_DIR)/$(variant).log 2>&1; \
	    status=$$?; grep -E "^macro_drc" $(MACRO_DRC_DIR)/$(variant).log; exit $$status

macro-drc-all:
	status=0; for outline in base reduced eco spares metal grade133; do \
	    $(MAKE) macro-drc variant=$$outline || status=1; done; exit $$status

macro-drc-selftest:
	@mkdir -p $(MACRO_DRC_DIR)/selftest
	python3 scripts/macro_pair.py 2P_512x16 2P_512x16 0 $(MACRO_DRC_DIR)/selftest/context_pair.gds
	python3 scripts/macro_pair.py 1P_512x64 1P_256x64 0 $(MACRO_DRC_DIR)/selftest/table_pair.gds
	@for pair in context_pair table_pair; do \
	    $(MACRO_DRC) --gds $(MACRO_DRC_DIR)/selftest/$$pair.gds --top PAIR --macros 2 \
	        --out $(MACRO_DRC_DIR)/selftest/$$pair > $(MACRO_DRC_DIR)/selftest/$$pair.log 2>&1 & \
	done; wait; \
	log=$(MACRO_DRC_DIR)/selftest; \
	grep -E "^macro_drc: (judged|markers of the kit|PASS|FAIL)" $$log/context_pair.log $$log/table_pair.log; \
	if grep -q "^macro_drc: PASS" $$log/context_pair.log $$log/table_pair.log; then \
	    echo "selftest: FAIL, the SRAM cut-out check passed two abutting SRAMs"; exit 1; \
	elif ! grep -q "^macro_drc: judged markers by deck and rule: .*main 'NW.b' [1-9]" $$log/context_pair.log || \
	     ! grep -q "^macro_drc: judged markers by deck and rule: .*main 'M2.b' [1-9]" $$log/context_pair.log; then \
	    echo "selftest: FAIL, the SRAM cut-out check did not report NW.b and M2.b on the abutting context stores"; exit 1; \
	elif ! grep -q "^macro_drc: judged markers by deck and rule: .*main 'M2.b' [1-9]" $$log/table_pair.log || \
	     ! grep -q "^macro_drc: markers of the kit's SRAMs alone.*main metal1_pin_Offgrid [1-9]" $$log/table_pair.log; then \
	    echo "selftest: FAIL, the SRAM cut-out check did not report M2.b beside the kit's own markers on the table pair"; \
	    exit 1; \
	else echo "selftest: the SRAM cut-out check fails on abutting SRAMs, as it must"; fi

# The databases of release 1.0 (both outlines), release 1.1 (the ECO), release 1.2 (the spares) and release 1.3 (the
# metal change), which every later build must give byte for byte; the GDS files are left out, since their header
# holds the time of writing. runs/databases.sha256 is written by database-hashes from the release run named in its
# first line.
DATABASE_FILES = results/ihp-sg13g2/cabac/base/3_scan.v \
                 $(foreach outline,base reduced eco spares metal,$(foreach kind,odb def v spef,results/ihp-sg13g2/cabac/$(outline)/6_final.$(kind)))
DATABASE_RUN ?= unnamed run

.PHONY: database-hashes databases-rebuilt databases-rebuilt-selftest

database-hashes:
	cd $(FLOW_BUILD) && { echo "# written by make database-hashes from $(DATABASE_RUN)"; sha256sum $(DATABASE_FILES); } \
	    > $(PROJECT_DIR)/runs/databases.sha256

databases-rebuilt:
	cd $(FLOW_BUILD) && sha256sum --check --strict $(PROJECT_DIR)/runs/databases.sha256

# the comparison must fail when one hash differs
databases-rebuilt-selftest:
	@mkdir -p $(FLOW_BUILD)/checks
	awk '!done && /^[0-9a-f]/ {$$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); done = 1} {print}' runs/databases.sha256 \
	    > $(FLOW_BUILD)/checks/selftest_databases.sha256
	@if cmp -s runs/databases.sha256 $(FLOW_BUILD)/checks/selftest_databases.sha256; then \
	    echo "selftest: FAIL, no hash was changed"; exit 1; \
	elif (cd $(FLOW_BUILD) && sha256sum --check --strict checks/selftest_databases.sha256) > /dev/null 2>&1; then \
	    echo "selftest: FAIL, the comparison passed a changed hash"; exit 1; \
	else echo "selftest: the comparison fails on a changed hash, as it must"; fi

# the own checks on the metal change's routed design (release 1.3): the four-state reset run, the reset domains,
# the scan flush through every chain at the lengths that the stage traced, the pin table against the revision's,
# the proof against the twice-patched RTL, and the distance of each control register to the spares left free
METAL_CHECKS_DIR = $(FLOW_BUILD)/checks/metal

.PHONY: metal-checks metal-pins metal-spare-distance metal-equivalence metal-equivalence-selftest metal-correlation \
        metal-correlation-selftest metal-picture

metal-checks: metal-pins metal-spare-distance crossing-inject
	@mkdir -p $(METAL_CHECKS_DIR)
	cp $(METAL_RESULTS)/6_final.v $(METAL_CHECKS_DIR)/cabac_top.v
	tools/reset_x.sh $(METAL_CHECKS_DIR)/cabac_top.v
	$(MAKE) reset-domains RDC_NETLIST=$(METAL_RESULTS)/6_final.v RDC_LOG=$(FLOW_BUILD)/checks/reset_domains_metal.log
	env NETLIST=$(METAL_RESULTS)/6_final.v STITCH_LOG=$(METAL_LOGS)/6_0_metal.log tools/scan_flush.sh metal
	$(MAKE) metal-equivalence metal-equivalence-selftest

metal-pins: metal
	@mkdir -p $(METAL_CHECKS_DIR)
	@for outline in reduced metal; do \
	    $(PIN_ORDER) PIN_NETLIST=$(FLOW_BUILD)/results/ihp-sg13g2/cabac/$$outline/6_final.v \
	        PIN_DEF=$(FLOW_BUILD)/results/ihp-sg13g2/cabac/$$outline/6_final.def PIN_TABLE=$(METAL_CHECKS_DIR)/pins_$$outline.csv \
	        $(PIN_ORDER_RUN) > $(METAL_CHECKS_DIR)/pins_$$outline.log 2>&1 || { grep -E "^(FAIL|Error)" $(METAL_CHECKS_DIR)/pins_$$outline.log; exit 1; }; \
	done
	@if cmp -s $(METAL_CHECKS_DIR)/pins_reduced.csv $(METAL_CHECKS_DIR)/pins_metal.csv; then \
	    echo "metal pins: PASS, $$(($$(wc -l < $(METAL_CHECKS_DIR)/pins_metal.csv) - 1)) pins equal the revision's"; \
	else diff $(METAL_CHECKS_DIR)/pins_reduced.csv $(METAL_CHECKS_DIR)/pins_metal.csv | head; echo "metal pins: FAIL"; exit 1; fi

# Figures, not a bar: the spares in use no longer count, and every control register that is now beyond the bound
# from a free spare of some kind is listed. Any other failure of the script fails the target.
metal-spare-distance: metal
	@mkdir -p $(METAL_CHECKS_DIR)
	@env SPARE_DEF=$(METAL_RESULTS)/6_final.def SPARE_LEFS="$(SPARE_LEFS)" $(SPARE_DISTANCE_RUN) \
	    > $(METAL_CHECKS_DIR)/spare_distance.log 2>&1; status=$$?; \
	    grep -E "^(spare distance|FAIL)" $(METAL_CHECKS_DIR)/spare_distance.log; \
	    if [ $$status -ne 0 ] && ! grep -q "^spare distance: FAIL, [0-9]* register and kind pairs beyond" \
	        $(METAL_CHECKS_DIR)/spare_distance.log; then echo "metal spare distance: FAIL, no verdict"; exit 1; fi

# the stage's worst ends against sign-off's, within 20 ps, and the comparison's own failure on a shifted figure
metal-correlation:
	python3 scripts/eco_correlation.py $(METAL_REPORTS)/eco_timing.tsv $(SIGNOFF_OUT)/metal 20

metal-correlation-selftest:
	@mkdir -p $(METAL_CHECKS_DIR)
	awk -F'\t' 'BEGIN {OFS = "\t"} NR == 1 {$$5 = $$5 + 0.030} {print}' $(METAL_REPORTS)/eco_timing.tsv \
	    > $(METAL_CHECKS_DIR)/selftest_timing.tsv
	@if python3 scripts/eco_correlation.py $(METAL_CHECKS_DIR)/selftest_timing.tsv $(SIGNOFF_OUT)/metal 20 \
	    > $(METAL_CHECKS_DIR)/selftest_correlation.log 2>&1; then \
	    echo "selftest: FAIL, the comparison passed a stage figure 30 ps off"; exit 1; \
	elif grep -q "FAIL$$" $(METAL_CHECKS_DIR)/selftest_correlation.log; then \
	    echo "selftest: the comparison fails on a stage figure 30 ps off, as it must"; \
	else cat $(METAL_CHECKS_DIR)/selftest_correlation.log; echo "selftest: FAIL, no end was judged"; exit 1; fi

# The crossing of the twice-patched copy alone under short core resets, with late resolution of a synchronizer
# injected; it must fail on release 1.2's crossing.
.PHONY: crossing-inject crossing-inject-selftest

crossing-inject: metal-source
	tools/crossing_inject.sh build/metal/source/rtl
	$(MAKE) --no-print-directory crossing-inject-selftest

crossing-inject-selftest: eco-source
	@if tools/crossing_inject.sh build/eco/source/rtl > /dev/null 2>&1; then \
	    echo "selftest: FAIL, the crossing of release 1.2 passed the injection bench"; exit 1; \
	else echo "selftest: the crossing of release 1.2 fails the injection bench, as it must"; fi

# the rewired spares on the tapeout layout, with the wires of their nets
metal-picture:
	env QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1000 IMAGE_DEF=$(METAL_RESULTS)/6_final.def \
	    IMAGE_PNG=$(PROJECT_DIR)/doc/layout_metal.png IMAGE_LEFS="$(PLATFORM_LEFS)" \
	    timeout 20m openroad -gui -no_init -exit flow/metal_picture.tcl

# slew and arrival at slow corner of the new clock sinks of release 1.3 and of the registers on the same leaves,
# before (release 1.2, where the spares have no clock) and after the change
METAL_SINK_NEIGHBOURS = u_crossing.u_armed_sync.stage2$$_DFF_PP0_ u_crossing.request$$_DFF_PP0_ \
                        u_crossing.u_linked_sync.stage2$$_DFF_PP0_ u_crossing.armed$$_DFF_PP0_ u_crossing.wdata\[18\]$$_DFFE_PP_
METAL_SINK_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: metal-clock-sinks

metal-clock-sinks: metal
	@mkdir -p $(METAL_CHECKS_DIR)
	@for outline in spares metal; do \
	    results=$(FLOW_BUILD)/results/ihp-sg13g2/cabac/$$outline; \
	    cells='$(METAL_SINK_NEIGHBOURS)'; \
	    [ $$outline = metal ] && cells="spare_18_flop spare_15_flop spare_00_flop $$cells"; \
	    env SINK_LEFS="$(PLATFORM_LEFS)" SINK_LIBS="$(METAL_SINK_LIBS)" SINK_DEF=$$results/6_final.def \
	        SINK_SDC=$$results/6_final.sdc SINK_SPEF=$$results/6_final_slow.spef SINK_CELLS="$$cells" \
	        timeout 20m openroad -no_init -threads 1 -exit scripts/clock_sinks.tcl \
	        > $(METAL_CHECKS_DIR)/clock_sinks_$$outline.log 2>&1 || { tail -3 $(METAL_CHECKS_DIR)/clock_sinks_$$outline.log; exit 1; }; \
	    grep -q "^FAIL" $(METAL_CHECKS_DIR)/clock_sinks_$$outline.log && { grep "^FAIL" $(METAL_CHECKS_DIR)/clock_sinks_$$outline.log; exit 1; }; \
	    grep "^clock sink" $(METAL_CHECKS_DIR)/clock_sinks_$$outline.log | sed "s/^/$$outline: /"; \
	done

# slack at the data pins that the metal change rewired, at the slow corner, on the flow's constraints; sign-off's
# slack check covers every end at every corner
METAL_END_PINS = u_crossing.armed$$_DFF_PP0_/D spare_18_flop/D spare_15_flop/D spare_00_flop/D \
                 u_ahb_slave.ahb_hrdata\[0\]$$_DFFE_PP_/D u_ahb_slave.ahb_hrdata\[1\]$$_DFFE_PP_/D \
                 spare_18_flop/SCD spare_15_flop/SCD spare_00_flop/SCD \
                 u_crossing.u_armed_sync.stage2$$_DFF_PP0_/SCD u_core_regs.thread\[3\].active0\[17\]$$_DFFE_PP0P_/SCD

.PHONY: metal-end-slack

metal-end-slack: metal
	@mkdir -p $(METAL_CHECKS_DIR)
	@for corner in slow; do \
	    env SINK_LEFS="$(PLATFORM_LEFS)" SINK_LIBS="$(METAL_SINK_LIBS)" SINK_DEF=$(METAL_RESULTS)/6_final.def \
	        SINK_SDC=$(METAL_RESULTS)/6_final.sdc SINK_SPEF=$(METAL_RESULTS)/6_final_$$corner.spef END_PINS='$(METAL_END_PINS)' \
	        timeout 20m openroad -no_init -threads 1 -exit scripts/end_slack.tcl \
	        > $(METAL_CHECKS_DIR)/end_slack_$$corner.log 2>&1 || { tail -3 $(METAL_CHECKS_DIR)/end_slack_$$corner.log; exit 1; }; \
	    grep -q "^FAIL" $(METAL_CHECKS_DIR)/end_slack_$$corner.log && { grep "^FAIL" $(METAL_CHECKS_DIR)/end_slack_$$corner.log; exit 1; }; \
	    grep "^end slack" $(METAL_CHECKS_DIR)/end_slack_$$corner.log | sed "s/^/$$corner: /"; \
	done

# the own checks on the 133 MHz grade's routed design (release 2.0): the pin table against release 1.3's, the
# four-state reset run, the reset domains, the scan flush through every chain at the lengths that the stitch
# step printed, the spare distance, and the crossing injection bench at the grade's core period with its self-test
GRADE_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/cabac/grade133
GRADE_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/cabac/grade133
GRADE_CHECKS = $(FLOW_BUILD)/checks/grade133

.PHONY: grade133-checks grade133-pins grade133-spare-distance grade133-crossing-inject grade133-picture \
        grade133-correlation grade133-correlation-selftest

grade133-checks: grade133-pins grade133-spare-distance grade133-crossing-inject grade133-reset-delay
	@mkdir -p $(GRADE_CHECKS)
	cp $(GRADE_RESULTS)/6_final.v $(GRADE_CHECKS)/cabac_top.v
	tools/reset_x.sh $(GRADE_CHECKS)/cabac_top.v
	$(MAKE) reset-domains RDC_NETLIST=$(GRADE_RESULTS)/6_final.v RDC_LOG=$(FLOW_BUILD)/checks/reset_domains_grade133.log
	env NETLIST=$(GRADE_RESULTS)/6_final.v STITCH_LOG=$(GRADE_LOGS)/3_1_place_gp_skip_io.log tools/scan_flush.sh grade133

grade133-pins:
	@mkdir -p $(GRADE_CHECKS)
	@for outline in metal grade133; do \
	    $(PIN_ORDER) PIN_NETLIST=$(FLOW_BUILD)/results/ihp-sg13g2/cabac/$$outline/6_final.v \
	        PIN_DEF=$(FLOW_BUILD)/results/ihp-sg13g2/cabac/$$outline/6_final.def PIN_TABLE=$(GRADE_CHECKS)/pins_$$outline.csv \
	        $(PIN_ORDER_RUN) > $(GRADE_CHECKS)/pins_$$outline.log 2>&1 || { grep -E "^(FAIL|Error)" $(GRADE_CHECKS)/pins_$$outline.log; exit 1; }; \
	done
	@if cmp -s $(GRADE_CHECKS)/pins_metal.csv $(GRADE_CHECKS)/pins_grade133.csv; then \
	    echo "grade133 pins: PASS, $$(($$(wc -l < $(GRADE_CHECKS)/pins_grade133.csv) - 1)) pins equal release 1.3's"; \
	else diff $(GRADE_CHECKS)/pins_metal.csv $(GRADE_CHECKS)/pins_grade133.csv | head; echo "grade133 pins: FAIL"; exit 1; fi

grade133-spare-distance:
	@mkdir -p $(GRADE_CHECKS)
	@env SPARE_DEF=$(GRADE_RESULTS)/6_final.def SPARE_LEFS="$(SPARE_LEFS)" $(SPARE_DISTANCE_RUN) \
	    > $(GRADE_CHECKS)/spare_distance.log 2>&1; status=$$?; \
	    grep -E "^(spare distance|FAIL)" $(GRADE_CHECKS)/spare_distance.log; exit $$status

# the crossing of the grade's copy at 7.5 ns; release 1.2's crossing must fail it at that period too
grade133-crossing-inject: grade133-source eco-source
	env CROSSING_CLK_NS=7.5 tools/crossing_inject.sh build/grade133/source/rtl
	@if env CROSSING_CLK_NS=7.5 tools/crossing_inject.sh build/eco/source/rtl > /dev/null 2>&1; then \
	    echo "selftest: FAIL, the crossing of release 1.2 passed the injection bench at 7.5 ns"; exit 1; \
	else echo "selftest: the crossing of release 1.2 fails the injection bench at 7.5 ns, as it must"; fi

# each SRAM port's clock skew, read slack and input slack on sign-off's database and extraction, at the slow
# corner (setup) and the fast one (hold), each corner in a session of its own; every slack must be zero or more
# (design review SG-1), and the judgement must fail on a table with one slack made negative
GRADE_PORT_ENV = env PORT_DB=$(SIGNOFF_OUT)/grade133/layout/final.odb SIGNOFF_MODE=func \
                 PORT_SDC="$(GRADE_SDC) $(GRADE_SIGNOFF_SDC)" PORT_HELPERS=flow/sram_clock.tcl
GRADE_PORT_RUN = timeout 20m openroad -no_init -threads 1 -exit scripts/sram_port_slack.tcl
.PHONY: grade133-sram-ports
grade133-sram-ports:
	@mkdir -p $(GRADE_CHECKS)
	$(GRADE_PORT_ENV) PORT_CORNER=slow PORT_LIBS="$(VIEW_LIBS_slow)" \
	    PORT_SPEF=$(SIGNOFF_OUT)/grade133/parasitics/slow_1p08V_125C.spef PORT_OUT=$(GRADE_CHECKS)/sram_ports_slow.tsv \
	    $(GRADE_PORT_RUN) > $(GRADE_CHECKS)/sram_ports_slow.log 2>&1 || { tail -5 $(GRADE_CHECKS)/sram_ports_slow.log; exit 1; }
	$(GRADE_PORT_ENV) PORT_CORNER=fast PORT_LIBS="$(VIEW_LIBS_fast)" \
	    PORT_SPEF=$(SIGNOFF_OUT)/grade133/parasitics/fast_1p32V_m40C.spef PORT_OUT=$(GRADE_CHECKS)/sram_ports_fast.tsv \
	    $(GRADE_PORT_RUN) > $(GRADE_CHECKS)/sram_ports_fast.log 2>&1 || { tail -5 $(GRADE_CHECKS)/sram_ports_fast.log; exit 1; }
	python3 scripts/sram_port_check.py $(GRADE_CHECKS)/sram_ports_slow.tsv $(GRADE_CHECKS)/sram_ports_fast.tsv
	awk -F'\t' 'BEGIN {OFS = "\t"} NR == 2 {$$7 = "-0.010"} {print}' $(GRADE_CHECKS)/sram_ports_slow.tsv \
	    > $(GRADE_CHECKS)/selftest_sram_ports_slow.tsv
	@if python3 scripts/sram_port_check.py $(GRADE_CHECKS)/selftest_sram_ports_slow.tsv $(GRADE_CHECKS)/sram_ports_fast.tsv \
	    > $(GRADE_CHECKS)/selftest_sram_ports.log 2>&1; then \
	    echo "selftest: FAIL, the port check passed a negative input slack"; exit 1; \
	elif grep -q "FAIL input_slack_ns slow" $(GRADE_CHECKS)/selftest_sram_ports.log; then \
	    echo "selftest: the port check fails on a negative input slack, as it must"; \
	else cat $(GRADE_CHECKS)/selftest_sram_ports.log; echo "selftest: FAIL, the port was not judged"; exit 1; fi

# the final report: the grade's final database timed by OpenROAD on the final stage's extraction, each mode and
# corner in a session of its own (flow/final_report.tcl), with sign-off's constraints of each mode
GRADE_SIGNOFF_SDC = $(PROJECT_DIR)/constraints/cabac_133_signoff.sdc
GRADE_REPORT = $(FLOW_BUILD)/reports/ihp-sg13g2/cabac/grade133/final_report.tsv
.PHONY: grade133-final-report
grade133-final-report:
	@mkdir -p $(GRADE_CHECKS)
	rm -f $(GRADE_REPORT)
	for step in func:slow shift:slow func:fast shift:fast; do \
	    IFS=: read mode corner <<< "$$step"; \
	    libs=$$([ $$corner = slow ] && echo "$(VIEW_LIBS_slow)" || echo "$(VIEW_LIBS_fast)"); \
	    sdc="$(GRADE_SDC) $$([ $$mode = func ] && echo $(GRADE_SIGNOFF_SDC))"; \
	    env REPORT_LEFS="$(PLATFORM_LEFS)" REPORT_LIBS="$$libs" REPORT_DEF=$(GRADE_RESULTS)/6_final.def \
	        REPORT_SPEF=$(GRADE_RESULTS)/eco_$$corner.spef REPORT_SDC="$$sdc" REPORT_CORNER=$$corner \
	        SIGNOFF_MODE=$$mode REPORT_OUT=$(GRADE_CHECKS)/final_report_$${mode}_$$corner.tsv \
	        timeout 20m openroad -no_init -threads 1 -exit flow/final_report.tcl \
	        > $(GRADE_CHECKS)/final_report_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(GRADE_CHECKS)/final_report_$${mode}_$$corner.log; exit 1; }; \
	    grep "^final report" $(GRADE_CHECKS)/final_report_$${mode}_$$corner.log; \
	    cat $(GRADE_CHECKS)/final_report_$${mode}_$$corner.tsv >> $(GRADE_REPORT); \
	done

# the final report's worst ends against sign-off's, within 20 ps, and the comparison's own failure on a shifted figure
grade133-correlation: grade133-final-report
	python3 scripts/eco_correlation.py $(GRADE_REPORT) $(SIGNOFF_OUT)/grade133 20

grade133-correlation-selftest:
	@mkdir -p $(GRADE_CHECKS)
	awk -F'\t' 'BEGIN {OFS = "\t"} NR == 1 {$$5 = $$5 + 0.030} {print}' \
	    $(GRADE_REPORT) > $(GRADE_CHECKS)/selftest_timing.tsv
	@if python3 scripts/eco_correlation.py $(GRADE_CHECKS)/selftest_timing.tsv $(SIGNOFF_OUT)/grade133 20 \
	    > $(GRADE_CHECKS)/selftest_correlation.log 2>&1; then \
	    echo "selftest: FAIL, the comparison passed a figure 30 ps off"; exit 1; \
	elif grep -q "FAIL$$" $(GRADE_CHECKS)/selftest_correlation.log; then \
	    echo "selftest: the comparison fails on a figure 30 ps off, as it must"; \
	else cat $(GRADE_CHECKS)/selftest_correlation.log; echo "selftest: FAIL, no end was judged"; exit 1; fi

GRADE_HCLK_NS = 13.5
# the locked bench's run errors at 7.5 ns with the fabric clock at GRADE_HCLK_NS in a generated copy, so that its
# abort sweep, which plans each abort at an hclk edge, reaches every offset for these seeds (at 13.333 against 7.5 ns
# the phase barely moves and the sweep stops; sign-off's own seed misses an offset at 13.5 ns too, so the seeds are
# fixed here); three seeds on the grade's copy, one on release 1.3's, and the unchanged bench must fail on the
# grade's copy as it does at sign-off
.PHONY: grade133-hclk-bench
grade133-hclk-bench: grade133-source metal-source
	status=0; \
	tools/hclk_bench.sh build/grade133/source 13.333 errors 1 +period_ns=7.5 > /dev/null 2>&1 & selftest=$$!; \
	for seed in 1 2 3; do tools/hclk_bench.sh build/grade133/source $(GRADE_HCLK_NS) errors $$seed +period_ns=7.5 & done; \
	tools/hclk_bench.sh build/metal/source $(GRADE_HCLK_NS) errors 1 +period_ns=7.5 & \
	for job in $$(jobs -p); do [ $$job = $$selftest ] || wait $$job || status=1; done; \
	if wait $$selftest; then echo "selftest: FAIL, the unchanged bench passed the run errors at 7.5 ns"; status=1; \
	else echo "selftest: the unchanged bench fails the run errors at 7.5 ns, as at sign-off"; fi; \
	exit $$status

# the project's own coverage of the grade's RTL at 7.5 ns over every run of the locked bench but errors (the sign-off
# command measures none while errors fails), bar 90% of lines and branches, with its self-test on one run
.PHONY: grade133-coverage
grade133-coverage: grade133-source
	tools/grade133_coverage.sh build/grade133/source

# the same run at gate level, on the grade's synthesized and final netlists with the kit's cell models
.PHONY: grade133-hclk-gates
grade133-hclk-gates: grade133-source
	status=0; \
	env NETLIST=$(GRADE_SYNTH_DIR)/cabac_top.v tools/hclk_bench.sh build/grade133/source $(GRADE_HCLK_NS) errors 1 +period_ns=7.5 & \
	env NETLIST=$(GRADE_RESULTS)/6_final.v tools/hclk_bench.sh build/grade133/source $(GRADE_HCLK_NS) errors 1 +period_ns=7.5 & \
	for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

# the crossing with the core reset's delay to the core half at one core period, armed at its 2 ns bound of sign-off
# and unarmed beyond its bound, behind the RTL's AHB slave (design review G-1); release 1.2's crossing must fail it
.PHONY: grade133-reset-delay
grade133-reset-delay: grade133-source eco-source
	tools/crossing_reset_delay.sh build/grade133/source/rtl 7.5 7.5 2.4 +slave=rtl +offset_max_ns=26 +d_armed_ns=2.0
	@if tools/crossing_reset_delay.sh build/eco/source/rtl 7.5 0 0.7 +slave=rtl +offset_max_ns=26 > /dev/null 2>&1; then \
	    echo "selftest: FAIL, the crossing of release 1.2 passed the reset-delay bench"; exit 1; \
	else echo "selftest: the crossing of release 1.2 fails the reset-delay bench, as it must"; fi

grade133-picture:
	env QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1000 IMAGE_DEF=$(GRADE_RESULTS)/6_final.def \
	    IMAGE_PNG=doc/layout_grade133.png IMAGE_LEFS="$(PLATFORM_LEFS)" \
	    timeout 20m openroad -gui -no_init -exit flow/picture.tcl

# the grade's pin source, written from release 1.3's routed DEF; the check fails where the committed copy differs
.PHONY: grade133-pin-source grade133-pin-source-check

grade133-pin-source: metal
	python3 scripts/pin_source.py $(METAL_RESULTS)/6_final.def flow/grade133_pins.def

grade133-pin-source-check: metal
	@mkdir -p $(GRADE_CHECKS)
	python3 scripts/pin_source.py $(METAL_RESULTS)/6_final.def $(GRADE_CHECKS)/grade133_pins.def
	@if cmp -s flow/grade133_pins.def $(GRADE_CHECKS)/grade133_pins.def; then \
	    echo "grade133 pin source: PASS, flow/grade133_pins.def equals release 1.3's signal pins"; \
	else diff flow/grade133_pins.def $(GRADE_CHECKS)/grade133_pins.def | head; echo "grade133 pin source: FAIL"; exit 1; fi
