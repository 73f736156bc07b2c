# The 133 MHz speed grade (variant grade133, release 2.0), read by flow/config.mk for this variant only: a new
# all-layer implementation of release 1.3's function in the tapeout part's outline, with its 225 pins at the
# same places (doc/physical.rst, Speed grade 133 MHz). The netlist is the grade's own synthesis at 7.5 ns
# (tools/grade133.mk), scan-swapped after the floorplan and stitched after a first global placement as the base
# outline was.

export SDC_FILE = $(PROJECT_DIR)/constraints/cabac_133.sdc

# pins from release 1.3's routed DEF, by query
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/grade133_pins.tcl
export PIN_SOURCE_DEF = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/grade133/pins_source.def

# the grade's floorplan: all four line buffers in the east column beside the sequencer
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/grade133_macros.tcl
export MACRO_PLACE_HALO = 0 0

# scan as in the base outline, on the grade's netlist
export SCAN_SWAP_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# the designed clock skew of each SRAM port, set after the tree and ahead of its repair (flow/grade133_skew.tcl)
export MACRO_SKEW_TCL = $(PROJECT_DIR)/flow/grade133_skew.tcl

# hold kept by the repair after routing: the outline revision's 0.1 ns
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# From the repair after placement on, repair sizes, buffers and clones but rebuilds no logic: a tree stage's
# repair that rebuilt 479 cones read +0.199 ns inside and ended at -0.824 ns on candidate_ctx once the new cells
# were placed (runs/grade133.rst, Attempt 1)
export KEEP_LOGIC_TCL = $(PROJECT_DIR)/tools/keep_logic.tcl
