# included by the top Makefile; every stage of the flow runs from here
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

variant ?= base
NUM_CORES ?= 8
RTL_FILES ?= $(wildcard $(PROJECT_DIR)/rtl/*.v)
STAGE_TIMEOUT ?= 3h

FLOW_BUILD = $(PROJECT_DIR)/build/flow
SYNTH_DIR = $(FLOW_BUILD)/synth
STAMPS = $(FLOW_BUILD)/stamps
RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/cabac/$(variant)
REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/cabac/$(variant)
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEFS = $(foreach macro,2P_512x32 2P_512x16 1P_256x64 1P_512x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(macro)_c2_bm_bist.lef)

SYNTH_INPUTS = $(RTL_FILES) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/constraints/cabac.sdc
FLOORPLAN_INPUTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk tracks.tcl fastroute.tcl pins.tcl floorplan.tcl \
                   scan_swap.tcl outline.tcl macros.tcl capture.tcl rows.tcl pdn.tcl pdn_check.tcl)
PLACE_INPUTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk outline.tcl scan_stitch.tcl place_repair.tcl image.tcl)

# the flow's own stages run in laypnr; the netlist comes from gatesyn, so make must not try to remake it
ORFS = timeout $(STAGE_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) variant=$(variant) \
       OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(NUM_CORES) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place early FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(REPORTS)/3_place.png

# a stamp changes only with the content of its inputs, so that a stage reruns only then
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(INPUTS_$(notdir $*)) > $@.new
	@echo "$(variant) $(RTL_FILES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)

$(SYNTH_DIR)/cabac_top.v: $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) DESIGN_NAME=cabac_top \
	    SYNTH_RTL_FILES="$(RTL_FILES)" SDC_FILE=$(PROJECT_DIR)/constraints/cabac.sdc \
	    timeout $(STAGE_TIMEOUT) gatesyn --run-record $(SYNTH_DIR)/synth.run.json \
	    $(PROJECT_DIR)/tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log

# copies that keep their time unless the content changed
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/cabac_top.v
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(PROJECT_DIR)/constraints/cabac.sdc
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || cp $< $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	rm -f $@
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/$(variant)/floorplan.sha
	rm -f $(RESULTS)/2_*
	$(ORFS) floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/$(variant)/place.sha
	rm -f $(RESULTS)/3_*
	$(ORFS) place

# the layout picture comes from OpenROAD, which reads the placed DEF
$(REPORTS)/3_place.png: $(RESULTS)/3_place.odb
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_PNG=$@ \
	    IMAGE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	    timeout 20m openroad -no_init -exit $(PROJECT_DIR)/flow/image.tcl > $(REPORTS)/3_place_image.log 2>&1

early: $(RESULTS)/3_place.odb
	cd $(PROJECT_DIR) && signoff run signoff/cabac.toml -D variant=$(variant) -j $(NUM_CORES) \
	    --early $(RESULTS)/3_place.def --out $(or $(SIGNOFF_OUT),build/signoff)/early-$(variant)
