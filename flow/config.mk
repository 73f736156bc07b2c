PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = cabac_top
export DESIGN_NICKNAME = cabac
export PLATFORM = ihp-sg13g2

# base or reduced outline, or the 133 MHz grade in the reduced one
variant ?= base
export FLOW_VARIANT = $(variant)

# inputs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist \
        RM_IHPSG13_2P_512x16_c2_bm_bist \
        RM_IHPSG13_1P_256x64_c2_bm_bist \
        RM_IHPSG13_1P_512x64_c2_bm_bist
export SDC_FILE = $(PROJECT_DIR)/constraints/cabac.sdc
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/gds/$(macro).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# outline
# rows of 0.48 um sites and 3.78 um height on the die's grid; the core sits one row above the die's edge and
# 0.96 um inside the others, so that the outer rails stay within the die (doc/physical.rst, Floorplan)
ifneq ($(filter reduced grade133,$(variant)),)
  export DIE_AREA = 0 0 2211.84 1301.16
  export CORE_AREA = 0.96 3.78 2210.88 1300.32
else ifeq ($(variant),base)
  export DIE_AREA = 0 0 2211.84 1384.32
  export CORE_AREA = 0.96 3.78 2210.88 1383.48
else
  $(error variant must be base, reduced or grade133)
endif
export KEEPOUT_SIZE = 180

# floorplan hooks
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export OUTLINE_TCL = $(PROJECT_DIR)/flow/outline.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/capture.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn_check.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# the narrow upright channels stay free of cells, from the placement after the scan chains on
export CHANNELS_TCL = $(PROJECT_DIR)/flow/channels.tcl
export PRE_GLOBAL_PLACE_TCL = $(CHANNELS_TCL)
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# clock tree
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export REPORT_TCL = $(PROJECT_DIR)/flow/report.tcl
export SRAM_CLOCK_TCL = $(PROJECT_DIR)/flow/sram_clock.tcl
export CORNERS_TCL = $(PROJECT_DIR)/flow/corners.tcl
# wire resistance and capacitance of each corner against the platform's nominal ones, both scaled alike; sign-off's
# extraction differs (12% capacitance on nominal resistance); the late change, the metal change and the grade's
# final stage time on that instead
export WIRE_FACTORS = slow 1.11 fast 0.89
# the stage clears SDC_FILE before its hook runs
export CONSTRAINTS_SDC = $(SDC_FILE)
# the SRAM inputs need 0.1 ns of hold at the fast corner
export HOLD_SLACK_MARGIN = 0.1
# hold kept by the repair after routing, where the stage clears HOLD_SLACK_MARGIN. In the base outline 0.1 ns
# there buffered the table's inputs and took the table's byte-mask paths from +0.054 to -0.128 ns at sign-off,
# so the base keeps 0.02 ns (runs/signoff.rst)
export ROUTE_HOLD_MARGIN = 0.02

# global route, with repair on its parasitics and antenna repair after it
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
# detailed routing starts only where no area asks for more tracks than detailed routing can fill, by the global
# router's own estimate of the full tracks, and the overflow against the adjusted capacity stays under the
# limit. The adjustments hold back 65% of Metal2, half of Metal3 and 15% of Metal4 and Metal5 for the detailed
# router, so that overflow counts demand above the rest. With the upright channels free of cells both outlines
# left about 8,000 tracks and routed clean; the limit keeps a quarter above that (runs/routing.rst).
export GLOBAL_ROUTE_OVERFLOW_LIMIT = 10000
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/antenna.tcl
export SKIP_ANTENNA_REPAIR = 1

# detailed route
# fill only, as release 1.0 was built: decap cells were said to break rule M1.b, which release 1.2's trial did
# not reproduce (release 1.2 places them in its own stage)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route.tcl
# the upper SRAM of each pair whose top edges meet moves up by this on the routed database (flow/macro_space.tcl):
# at least 1.8 um, since sign-off sees the two SRAMs' NWell as different nets (NW.b1), and at most 1.975 um, so that
# the NWell that the moved SRAM draws 0.225 um beyond its pin edge stays 1.8 um from the rows, cut 4 um away
export MACRO_SPACE_TCL = $(PROJECT_DIR)/flow/macro_space.tcl
export MACRO_SPACE_UM = 1.89

# final report
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl

# scan: the base outline swaps in the scan flops after the floorplan and stitches the chains after a first
# global placement, and its netlist at that point (3_scan.v, with the database 3_scan.def) is the frozen
# scan-inserted netlist; the outline revision starts from it unchanged (flow/revision.mk)
ifeq ($(variant),base)
  export SCAN_SWAP_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
  export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
else ifeq ($(variant),grade133)
  include $(PROJECT_DIR)/flow/grade133.mk
else
  include $(PROJECT_DIR)/flow/revision.mk
endif
