# included by the top Makefile; every stage of the flow runs from here
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

variant ?= base
NUM_CORES ?= 8
RTL_FILES ?= $(wildcard $(PROJECT_DIR)/rtl/*.v)
STAGE_TIMEOUT ?= 3h

FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
SYNTH_DIR = $(FLOW_BUILD)/synth
STAMPS = $(FLOW_BUILD)/stamps
RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/cabac/$(variant)
REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/cabac/$(variant)
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEFS = $(foreach macro,2P_512x32 2P_512x16 1P_256x64 1P_512x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(macro)_c2_bm_bist.lef)

SYNTH_INPUTS = $(RTL_FILES) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/constraints/cabac.sdc
FLOORPLAN_INPUTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk tracks.tcl fastroute.tcl pins.tcl floorplan.tcl \
                   scan_swap.tcl outline.tcl macros.tcl capture.tcl rows.tcl pdn.tcl pdn_check.tcl)
PLACE_INPUTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk outline.tcl scan_stitch.tcl channels.tcl place_repair.tcl image.tcl)

# the outline revision's own files; the base outline's stamps do not read them
REVISION_INPUTS = $(PROJECT_DIR)/flow/revision.mk $(PROJECT_DIR)/tools/keep_logic.tcl $(PROJECT_DIR)/tools/place_logic.tcl
ifeq ($(variant),reduced)
  FLOORPLAN_INPUTS += $(REVISION_INPUTS)
  PLACE_INPUTS += $(REVISION_INPUTS) $(PROJECT_DIR)/flow/revision_place.tcl
endif

# the 133 MHz grade's own files (flow/grade133.mk); no other variant's stamps read them
GRADE_INPUTS = $(PROJECT_DIR)/flow/grade133.mk $(PROJECT_DIR)/constraints/cabac_133.sdc
ifeq ($(variant),grade133)
  FLOORPLAN_INPUTS += $(GRADE_INPUTS) $(PROJECT_DIR)/flow/grade133_pins.tcl $(PROJECT_DIR)/flow/grade133_pins.def \
                      $(PROJECT_DIR)/flow/grade133_macros.tcl
  PLACE_INPUTS += $(GRADE_INPUTS) $(PROJECT_DIR)/tools/keep_logic.tcl $(PROJECT_DIR)/flow/grade133_spares.tcl \
                  $(PROJECT_DIR)/flow/spares.mk
endif

# the ECO of release 1.1 (tools/eco.mk), the spares of release 1.2 (tools/spares.mk) and the metal change of release
# 1.3 (tools/metal.mk) run under the revision's settings with results of their own
ORFS_VARIANT = $(if $(filter eco spares metal,$(variant)),variant=reduced FLOW_VARIANT=$(variant),variant=$(variant))

# the flow's own stages run in laypnr; the netlist comes from gatesyn, so make must not try to remake it
ORFS = timeout $(STAGE_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) $(ORFS_VARIANT) \
       OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(NUM_CORES) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place early FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(REPORTS)/3_place.png $(if $(filter base,$(variant)),$(RESULTS)/3_scan.v)

# a stamp changes only with the content of its inputs, so that a stage reruns only then
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(INPUTS_$(notdir $*)) > $@.new.$$$$; \
	 echo "$(RTL_FILES)" >> $@.new.$$$$; \
	 if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)

$(SYNTH_DIR)/cabac_top.v: $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) DESIGN_NAME=cabac_top \
	    SYNTH_RTL_FILES="$(RTL_FILES)" SDC_FILE=$(PROJECT_DIR)/constraints/cabac.sdc \
	    timeout $(STAGE_TIMEOUT) gatesyn --run-record $(SYNTH_DIR)/synth.run.json \
	    $(PROJECT_DIR)/tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true

# The outline revision starts from the base outline's scan-inserted netlist unchanged, and seeds its placement
# from the base placement, so the base outline is placed first.
BASE_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/cabac/base
REVISION_SEED ?= first
ifeq ($(variant),reduced)
NETLIST_SOURCE = $(BASE_RESULTS)/3_scan.v
SEED_PLACES = $(BASE_RESULTS)/3_places_$(REVISION_SEED).txt
$(BASE_RESULTS)/3_scan.v $(SEED_PLACES): FORCE
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) variant=base $@
else ifeq ($(variant),grade133)
NETLIST_SOURCE = $(PROJECT_DIR)/build/grade133/synth/cabac_top.v
else
NETLIST_SOURCE = $(SYNTH_DIR)/cabac_top.v
endif

.PHONY: scan-netlist
scan-netlist: $(BASE_RESULTS)/3_scan.v

# copies that keep their time unless the content changed
$(RESULTS)/1_2_yosys.v: $(NETLIST_SOURCE)
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(PROJECT_DIR)/constraints/$(if $(filter grade133,$(variant)),cabac_133,cabac).sdc
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || cp $< $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	rm -f $@
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/$(variant)/floorplan.sha
	rm -f $(RESULTS)/2_*
	$(ORFS) floorplan

ifeq ($(variant),reduced)
# the revision's global placement goes on from the seed (flow/revision_place.tcl) in place of the stock stage
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/$(variant)/place.sha $(SEED_PLACES)
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/revision_place.tcl RUN_LOG_NAME_STEM=3_3_place_gp > /dev/null
	@test -s $(RESULTS)/3_3_place_gp.odb || (tail -20 $(LOGS)/3_3_place_gp.log; exit 1)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
else
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/$(variant)/place.sha
	rm -f $(RESULTS)/3_*
	$(ORFS) place
endif

# the base outline's scan-inserted netlist and its database right after stitching, and the places of its
# first and of its timing-driven global placement, which seed the outline revision
$(RESULTS)/3_scan.v: $(RESULTS)/3_place.odb $(PROJECT_DIR)/flow/scan_netlist.tcl
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scan_netlist.tcl RUN_LOG_NAME_STEM=3_scan > /dev/null
	test -s $@ && test -s $(RESULTS)/3_scan.def

$(RESULTS)/3_places_%.txt: $(RESULTS)/3_place.odb $(PROJECT_DIR)/flow/places.tcl
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/places.tcl RUN_LOG_NAME_STEM=3_places_$* \
	    PLACES_DB=$(RESULTS)/$(if $(filter first,$*),3_1_place_gp_skip_io,3_3_place_gp).odb PLACES_OUT=$@ > /dev/null
	test -s $@

# the layout picture comes from OpenROAD, which reads the placed DEF
$(REPORTS)/3_place.png: $(RESULTS)/3_place.odb
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_PNG=$@ \
	    IMAGE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	    timeout 20m openroad -no_init -exit $(PROJECT_DIR)/flow/image.tcl > $(REPORTS)/3_place_image.log 2>&1

early: $(RESULTS)/3_place.odb
	cd $(PROJECT_DIR) && signoff run signoff/$(if $(filter reduced,$(variant)),cabac_revision,$(if $(filter grade133,$(variant)),cabac_133,cabac)).toml $(if $(filter grade133,$(variant)),,-D variant=$(variant)) -j $(NUM_CORES) \
	    --early $(RESULTS)/3_place.def --out $(or $(SIGNOFF_OUT),build/signoff)/early-$(variant)

CTS_INPUTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk cts.tcl report.tcl sram_clock.tcl corners.tcl) \
             $(PROJECT_DIR)/constraints/cabac.sdc
ROUTE_INPUTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk global_route.tcl antenna.tcl detail_route.tcl route.tcl \
                 macro_space.tcl report.tcl corners.tcl congestion.tcl)
ifeq ($(variant),reduced)
  CTS_INPUTS += $(REVISION_INPUTS)
  ROUTE_INPUTS += $(REVISION_INPUTS)
endif
ifeq ($(variant),grade133)
  CTS_INPUTS += $(GRADE_INPUTS) $(PROJECT_DIR)/flow/grade133_skew.tcl $(PROJECT_DIR)/tools/keep_logic.tcl
  ROUTE_INPUTS += $(GRADE_INPUTS)
endif
FINAL_INPUTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk final.tcl report.tcl sram_clock.tcl corners.tcl)
ifeq ($(variant),grade133)
  FINAL_INPUTS += $(GRADE_INPUTS) $(addprefix $(PROJECT_DIR)/flow/,eco_extract.tcl eco_timing.tcl eco_route.tcl \
                  grade133_clock_leaves.tcl) \
                  $(PROJECT_DIR)/tools/grade133.mk
endif
VIEWS_INPUTS = $(PROJECT_DIR)/flow/views.tcl
INPUTS_cts = $(CTS_INPUTS)
INPUTS_route = $(ROUTE_INPUTS)
INPUTS_final = $(FINAL_INPUTS)
INPUTS_views = $(VIEWS_INPUTS)
VIEWS = $(FLOW_BUILD)/views/$(variant)
LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/cabac/$(variant)
IMAGE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

.PHONY: cts route final views

cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds $(REPORTS)/6_final.png
views: $(VIEWS)/cabac_top.lef $(VIEWS)/cabac_top_slow.lib $(VIEWS)/cabac_top_fast.lib

# from the clock tree on, each stage restarts from the saved database of the stage before
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/$(variant)/cts.sha
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts

# the congestion picture marks the overfull gcells of the global route's report on the clock tree's DEF, drawn
# by OpenROAD in a window on the offscreen platform
GLOBAL_ROUTE_OVERFLOW_LIMIT ?= $(shell sed -n 's/^export GLOBAL_ROUTE_OVERFLOW_LIMIT = //p' $(PROJECT_DIR)/flow/config.mk \
                                  $(if $(filter grade133,$(variant)),$(PROJECT_DIR)/flow/grade133.mk) | tail -1)
CONGESTION_IMAGE = env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/4_cts.def IMAGE_REPORT=$(REPORTS)/congestion.rpt \
                   IMAGE_PNG=$(REPORTS)/5_congestion.png IMAGE_LEFS="$(IMAGE_LEFS)" \
                   timeout 20m openroad -gui -no_init -exit $(PROJECT_DIR)/flow/congestion.tcl \
                   > $(REPORTS)/5_congestion.log 2>&1

# laypnr ends global routing without an error where only the reserve of the layer adjustments is overrun, so
# the log decides whether detailed routing starts: the last congestion total (GRT-0096), any overflow left by
# the incremental routes (GRT-1288) and laypnr's warning that an area asks for more than detailed routing can
# fill (GRT-9012)
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/$(variant)/route.sha
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide $(REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt || ($(CONGESTION_IMAGE); exit 1)
	$(CONGESTION_IMAGE)
	@awk '/GRT-0096/ {seen = 1} seen && /^Total/ {total = $$NF} /GRT-1288/ {left++} /GRT-9012/ {full++} \
	     END {if (!seen) {print "route: no congestion report in the global route log"; exit 1} \
	          print "route: global route overflow " total " tracks, " left + 0 " incremental routes with overflow, " \
	                full + 0 " warnings of areas beyond what detailed routing can fill"; \
	          exit (total > $(GLOBAL_ROUTE_OVERFLOW_LIMIT) || left > 0 || full > 0)}' $(LOGS)/5_1_grt.log
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the final DEF, which sign-off reads, and its GDS, for the two outlines; the ECO and the spares have their own
# (tools/eco.mk, tools/spares.mk), and a variant without rules here is taken as its results stand
ifneq ($(filter base reduced,$(variant)),)
$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb $(STAMPS)/$(variant)/final.sha
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds
endif

$(REPORTS)/6_final.png: $(RESULTS)/6_final.def
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(IMAGE_LEFS)" \
	    timeout 20m openroad -no_init -exit $(PROJECT_DIR)/flow/image.tcl > $(REPORTS)/6_final_image.log 2>&1

# Hand-off views, from the final files of the variant's results alone, so that a variant laid out elsewhere gets
# its views too. The abstract, the netlist and the flat SDC come from laypnr, run directly on the final database.
# The timing models come from OpenROAD, sign-off's timer: laypnr times gate inputs that switch together faster
# than OpenROAD does, and its model writer put some clock-to-output arcs up to 10 ps above its own flat timing
# (run record "Timing model check", tools/README.rst). Each model is written in a session of its own corner,
# because a session that holds both puts the slow clock-to-output into the fast view, and from an SDC without
# set_driving_cell, whose delay would enter every arc.
VIEWS_INPUTS += $(addprefix $(PROJECT_DIR)/flow/,views_lef.tcl views_lef_check.tcl views_netlist.tcl views_sdc.tcl) \
                $(PROJECT_DIR)/scripts/pin_order.tcl
VIEWS_WORK = $(FLOW_BUILD)/objects/ihp-sg13g2/cabac/$(variant)/views
VIEW_MODES = func shift
VIEW_CORNERS = slow fast
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cabac_top_$(mode)_$(corner).sdc))
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_MACROS = 2P_512x32 2P_512x16 1P_256x64 1P_512x64
VIEW_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/RM_IHPSG13_$(macro)_c2_bm_bist_fast_1p32V_m55C.lib)

views: $(VIEWS)/cabac_top.v $(VIEW_SDCS) $(VIEWS)/cabac_top_pins.csv

VIEW_ROUTER = env RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) \
              timeout 20m $(shell command -v laypnr) -no_init -threads $(NUM_CORES) -exit
VIEW_KEEPOUT = $(shell sed -n 's/^export KEEPOUT_SIZE = //p' $(PROJECT_DIR)/flow/config.mk)

# the GDS is copied last, so that an interrupted copy leaves no target; the nominal parasitics are handed off
# where the variant's results hold them
$(VIEWS)/cabac_top.gds: $(RESULTS)/6_final.gds $(STAMPS)/$(variant)/views.sha
	rm -rf $(VIEWS) $(VIEWS_WORK) && mkdir -p $(VIEWS) $(VIEWS_WORK)
	if [ -f $(RESULTS)/6_final.spef ]; then cp $(RESULTS)/6_final.spef $(VIEWS)/cabac_top.spef; \
	else echo "views: $(RESULTS) has no 6_final.spef, so cabac_top.spef is not written"; fi
	cp $(RESULTS)/6_final_slow.spef $(VIEWS)/cabac_top_slow.spef
	cp $(RESULTS)/6_final_fast.spef $(VIEWS)/cabac_top_fast.spef
	grep -v "^set_driving_cell" $(RESULTS)/6_final.sdc > $(VIEWS_WORK)/model.sdc
	cp $(RESULTS)/6_final.gds $@

$(VIEWS)/cabac_top_%.lib: $(VIEWS)/cabac_top.gds
	env VIEW_CORNER=$* VIEW_LEFS="$(IMAGE_LEFS)" VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_DEF=$(RESULTS)/6_final.def \
	    VIEW_SDC=$(VIEWS_WORK)/model.sdc VIEW_SPEF=$(RESULTS)/6_final_$*.spef VIEWS_WORK=$(VIEWS_WORK) \
	    VIEWS_DIR=$(VIEWS) timeout 30m openroad -no_init -threads $(NUM_CORES) -exit $(PROJECT_DIR)/flow/views.tcl \
	    > $(VIEWS_WORK)/views_$*.log 2>&1 || (grep -E "^(FAIL|Error|\[ERROR)" $(VIEWS_WORK)/views_$*.log; rm -f $@; exit 1)
	grep -E "^views" $(VIEWS_WORK)/views_$*.log
	test -s $@

$(VIEWS)/cabac_top.v: $(VIEWS)/cabac_top.gds
	$(VIEW_ROUTER) $(PROJECT_DIR)/flow/views_netlist.tcl > $(VIEWS_WORK)/views_netlist.log 2>&1 \
	    || (tail -5 $(VIEWS_WORK)/views_netlist.log; exit 1)
	test -s $@

# the abstract is held to the final layout by OpenROAD before it is handed off
LEF_CHECK = env LEF_CHECK_LEFS="$(IMAGE_LEFS)" LEF_CHECK_DEF=$(RESULTS)/6_final.def \
            LEF_CHECK_KEEPOUT=$(VIEW_KEEPOUT)
LEF_CHECK_RUN = timeout 20m openroad -no_init -threads 1 -exit $(PROJECT_DIR)/flow/views_lef_check.tcl

$(VIEWS)/cabac_top.lef: $(VIEWS)/cabac_top.gds
	env KEEPOUT_SIZE=$(VIEW_KEEPOUT) $(VIEW_ROUTER) $(PROJECT_DIR)/flow/views_lef.tcl > $(VIEWS_WORK)/views_lef.log 2>&1 \
	    || (tail -5 $(VIEWS_WORK)/views_lef.log; exit 1)
	$(LEF_CHECK) LEF_CHECK_ABSTRACT=$@ $(LEF_CHECK_RUN) > $(VIEWS_WORK)/lef_check.log 2>&1 \
	    || (grep -E "^(FAIL|Error)" $(VIEWS_WORK)/lef_check.log; rm -f $@; exit 1)
	grep -E "^(pass|abstract check)" $(VIEWS_WORK)/lef_check.log

# the constraints of each sign-off mode, written out flat at each corner
$(VIEWS)/cabac_top_%.sdc: $(VIEWS)/cabac_top.gds
	env VIEW_CORNER=$(word 2,$(subst _, ,$*)) SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) \
	    SLOW_LIB_FILES="$(VIEW_LIBS_slow)" FAST_LIB_FILES="$(VIEW_LIBS_fast)" \
	    CONSTRAINTS_SDC=$(PROJECT_DIR)/constraints/$(if $(filter grade133,$(variant)),cabac_133,cabac).sdc \
	    $(VIEW_ROUTER) $(PROJECT_DIR)/flow/views_sdc.tcl \
	    > $(VIEWS_WORK)/views_sdc_$*.log 2>&1 || (tail -5 $(VIEWS_WORK)/views_sdc_$*.log; exit 1)
	test -s $@

PIN_ORDER = env PIN_LEFS="$(IMAGE_LEFS)" PIN_NETLIST=$(RESULTS)/6_final.v PIN_TOP=cabac_top
PIN_ORDER_RUN = timeout 10m openroad -no_init -threads 1 -exit $(PROJECT_DIR)/scripts/pin_order.tcl

# the port order comes from the hand-off netlist, since a variant's results need not hold the flow's netlist
$(VIEWS)/cabac_top_pins.csv: $(VIEWS)/cabac_top.gds $(VIEWS)/cabac_top.v
	$(PIN_ORDER) PIN_NETLIST=$(VIEWS)/cabac_top.v PIN_DEF=$(RESULTS)/6_final.def PIN_TABLE=$@ $(PIN_ORDER_RUN) \
	    > $(VIEWS_WORK)/pin_order.log 2>&1 \
	    || (grep -E "^(FAIL|Error|pin order)" $(VIEWS_WORK)/pin_order.log; exit 1)
	grep -E "^(pins|pin order)" $(VIEWS_WORK)/pin_order.log

# each timing model read back against flat timing of the routed layout, in two OpenROAD sessions a corner: the
# flat layout from the final DEF and the corner's parasitics, then the model in a wrapper of the block's ports;
# both read the models' SDC, and the limit is the largest difference in ps that passes (run record "Timing
# model check of the base outline")
CHECK_VIEWS_DIR = $(FLOW_BUILD)/checks/views_$(variant)
CHECK_LIMIT_PS ?= 5
CHECK_MODEL = env CHECK_SDC=$(VIEWS_WORK)/model.sdc CHECK_LIMIT_PS=$(CHECK_LIMIT_PS)
CHECK_MODEL_RUN = timeout 20m openroad -no_init -threads $(NUM_CORES) -exit \
                  $(PROJECT_DIR)/scripts/check_timing_model.tcl
CHECK_MODEL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(VIEWS)/cabac_top.lef

.PHONY: check-views views-selftest pin-order-selftest abstract-selftest timing-model-selftest

check-views: $(VIEWS)/cabac_top.lef $(VIEWS)/cabac_top_slow.lib $(VIEWS)/cabac_top_fast.lib
	@mkdir -p $(CHECK_VIEWS_DIR)
	@status=0; \
	$(foreach corner,$(VIEW_CORNERS), \
	    $(CHECK_MODEL) CHECK_DIR=$(CHECK_VIEWS_DIR) CHECK_STEP=flat CHECK_CORNER=$(corner) \
	        CHECK_LEFS="$(IMAGE_LEFS)" CHECK_LIBS="$(VIEW_LIBS_$(corner))" CHECK_DEF=$(RESULTS)/6_final.def \
	        CHECK_SPEF=$(RESULTS)/6_final_$(corner).spef $(CHECK_MODEL_RUN) \
	        > $(CHECK_VIEWS_DIR)/flat_$(corner).log 2>&1 \
	        || { grep -E "^(FAIL|Error)" $(CHECK_VIEWS_DIR)/flat_$(corner).log; exit 1; }; \
	    $(CHECK_MODEL) CHECK_DIR=$(CHECK_VIEWS_DIR) CHECK_STEP=model CHECK_CORNER=$(corner) \
	        CHECK_LEFS="$(CHECK_MODEL_LEFS)" CHECK_LIBS=$(VIEWS)/cabac_top_$(corner).lib $(CHECK_MODEL_RUN) \
	        > $(CHECK_VIEWS_DIR)/model_$(corner).log 2>&1 || status=1; \
	    grep -E "^(timing model|quantity|setup|hold|output|insertion|MISS|FAIL|Error|table)" \
	        $(CHECK_VIEWS_DIR)/model_$(corner).log;) \
	exit $$status

# each own check of the views must fail on a bad input
views-selftest: pin-order-selftest abstract-selftest timing-model-selftest

# the pin table: one north pin of the final DEF moved off the die's edge, and the same pin taken out
pin-order-selftest:
	@test -s $(RESULTS)/6_final.def || (echo "selftest: no final DEF"; exit 1)
	@mkdir -p $(VIEWS_WORK)
	sed -E '/^    - se_valid \+ NET/,/;\s*$$/ s/\+ (FIXED|PLACED) \( ([0-9]+) ([0-9]+) \)/+ \1 ( \2 1200000 )/' \
	    $(RESULTS)/6_final.def > $(VIEWS_WORK)/selftest_moved_pin.def
	awk '/^    - se_valid \+ NET/ {skip = 1} skip && /;[ ]*$$/ {skip = 0; next} !skip' \
	    $(RESULTS)/6_final.def > $(VIEWS_WORK)/selftest_removed_pin.def
	@grep -q "( [0-9]* 1200000 ) N ;" $(VIEWS_WORK)/selftest_moved_pin.def \
	    || (echo "selftest: no pin to move"; exit 1)
	@! grep -q "^    - se_valid + NET" $(VIEWS_WORK)/selftest_removed_pin.def \
	    || (echo "selftest: no pin to remove"; exit 1)
	@for case in moved removed; do \
	    $(PIN_ORDER) PIN_DEF=$(VIEWS_WORK)/selftest_$${case}_pin.def PIN_TABLE=$(VIEWS_WORK)/selftest_pins.csv \
	        $(PIN_ORDER_RUN) > $(VIEWS_WORK)/selftest_pin_order_$$case.log 2>&1; \
	    status=$$?; grep -E "^FAIL" $(VIEWS_WORK)/selftest_pin_order_$$case.log; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL pin se_valid" $(VIEWS_WORK)/selftest_pin_order_$$case.log; then \
	        echo "selftest: the pin table fails on the $$case pin, as it must"; \
	    else echo "selftest: FAIL, the pin table did not catch the $$case pin"; exit 1; fi; \
	done

# the abstract check: the writer's own abstract, before its obstructions are replaced
abstract-selftest: $(VIEWS)/cabac_top.lef
	@$(LEF_CHECK) LEF_CHECK_ABSTRACT=$(VIEWS_WORK)/cabac_top_raw.lef $(LEF_CHECK_RUN) \
	    > $(VIEWS_WORK)/selftest_lef_check.log 2>&1; \
	    status=$$?; grep -E "^FAIL" $(VIEWS_WORK)/selftest_lef_check.log; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL obstruction on TopMetal2" $(VIEWS_WORK)/selftest_lef_check.log \
	        && grep -q "^FAIL obstruction on Metal1 reaches into the keep-out" \
	            $(VIEWS_WORK)/selftest_lef_check.log; then \
	        echo "selftest: the abstract check fails on the raw abstract, as it must"; \
	    else echo "selftest: FAIL, the abstract check passed the raw abstract"; exit 1; fi

# the timing model check: the slow model with the setup arc of se_ready made 20 ps longer, against the flat
# figures of check-views
timing-model-selftest: $(VIEWS)/cabac_top.lef $(VIEWS)/cabac_top_slow.lib
	@test -s $(CHECK_VIEWS_DIR)/flat_slow.txt \
	    || (echo "selftest: no flat figures, run make check-views first"; exit 1)
	@rm -rf $(CHECK_VIEWS_DIR)/selftest && mkdir -p $(CHECK_VIEWS_DIR)/selftest
	cp $(CHECK_VIEWS_DIR)/flat_slow.txt $(CHECK_VIEWS_DIR)/wrapper.v $(CHECK_VIEWS_DIR)/selftest/
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    start = text.index("timing_type : setup_rising;", text.index("pin(\x22se_ready\x22)")); \
	    end = text.index("}", text.index("}", start) + 1); \
	    longer = lambda m: "%.5f" % (float(m.group()) + 0.02); \
	    changed = re.sub(r"-?\d+\.\d+", longer, text[start:end]); \
	    open(sys.argv[2], "w").write(text[:start] + changed + text[end:])' \
	    $(VIEWS)/cabac_top_slow.lib $(CHECK_VIEWS_DIR)/selftest/cabac_top_slow.lib
	@$(CHECK_MODEL) CHECK_DIR=$(CHECK_VIEWS_DIR)/selftest CHECK_STEP=model CHECK_CORNER=slow \
	    CHECK_LEFS="$(CHECK_MODEL_LEFS)" CHECK_LIBS=$(CHECK_VIEWS_DIR)/selftest/cabac_top_slow.lib \
	    $(CHECK_MODEL_RUN) > $(CHECK_VIEWS_DIR)/selftest/model_slow.log 2>&1; \
	    status=$$?; grep -E "^MISS setup +se_ready" $(CHECK_VIEWS_DIR)/selftest/model_slow.log; \
	    if [ $$status -ne 0 ] && grep -qE "^MISS setup +se_ready +clk .*diff -(19|20|21)\.[0-9] ps" \
	        $(CHECK_VIEWS_DIR)/selftest/model_slow.log; then \
	        echo "selftest: the timing model check fails on the longer se_ready setup, as it must"; \
	    else echo "selftest: FAIL, the timing model check missed the longer se_ready setup"; exit 1; fi
