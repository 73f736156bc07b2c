# The 133 MHz speed grade (variant grade133, release 2.0), read by flow/config.mk for this variant only: a new
# all-layer implementation of release 1.3's function in the tapeout part's outline, with its 225 pins at the
# same places (doc/physical.rst, Speed grade 133 MHz). The netlist is the grade's own synthesis at 7.5 ns
# (tools/grade133.mk), scan-swapped after the floorplan and stitched after a first global placement as the base
# outline was.

export SDC_FILE = $(PROJECT_DIR)/constraints/cabac_133.sdc

# pins from release 1.3's routed DEF, by query of its signal pins as committed in flow/grade133_pins.def
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/grade133_pins.tcl
export PIN_SOURCE_DEF = $(PROJECT_DIR)/flow/grade133_pins.def

# The macros stand where the outline revision placed them, but for line buffer 3, raised by 60 um so that the
# channel to line buffer 2 opens wider into the band beside the column. With line buffer 0 moved into the east
# column, global routing overflowed at the column's channels (runs/grade133.rst, Attempt 1); from the south-west
# corner its inputs keep their slack once the decode stage's state is registered.
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/grade133_macros.tcl
export REVISION_MACROS_TCL = $(PROJECT_DIR)/flow/macros.tcl
export LINE_3_RAISE_UM = 60
export MACRO_PLACE_HALO = 0 0

# Detailed routing starts with up to 16,000 tracks of global-route overflow against the adjusted capacity, where
# the revision allows 10,000: the grade's layouts left 13,350 and 13,552 with no area beyond what detailed routing
# can fill, and both routed with no violation (runs/grade133.rst, Attempts 3 and 5). The other two conditions of
# the gate stand.
export GLOBAL_ROUTE_OVERFLOW_LIMIT = 16000

# release 1.2's spare groups, placed at the end of the placement stage, ahead of the clock tree
include $(PROJECT_DIR)/flow/spares.mk
export PLACE_SPARES_TCL = $(PROJECT_DIR)/flow/grade133_spares.tcl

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

# Decap cells in every gap of four sites or more, with fill cells in the narrower ones. Every fill step places
# them: ahead of detailed routing, so that the router sees their Metal1, and as the last fill after the repair
# that follows routing and after each repair of the ECO stage, which take all fill out first. No repair ever finds
# a site taken by them (design review SG-2).
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
