# The outline revision (variant reduced): built from the base outline's scan-inserted netlist (base/3_scan.v)
# unchanged. It swaps and stitches nothing, its repair keeps the logic (sizes, buffers, inverter pairs and swaps
# of like pins only), and its placement is seeded from the base outline's placement, which the chains follow
# (doc/physical.rst, Outline revision). Read by flow/config.mk for this variant only.

# the macros are placed by query and fixed, so the stock macro placer that follows can only add soft blockages
# around them; with the chains already stitched it put them over the capture strips (runs/outline_revision.rst)
export MACRO_PLACE_HALO = 0 0

# repair keeps the logic from the first stage on
export KEEP_LOGIC_TCL = $(PROJECT_DIR)/tools/keep_logic.tcl
export PRE_FLOORPLAN_TCL = $(KEEP_LOGIC_TCL)
# but for the global placement, which keeps only registers and cones
export PLACE_LOGIC_TCL = $(PROJECT_DIR)/tools/place_logic.tcl

# the seed: the base outline's first placement (first), from which the chains were cut, or its timing-driven
# global placement (gp); cells below the band that the revision loses keep their places
REVISION_SEED ?= first
export REVISION_SEED
export SEED_PLACES = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/3_places_$(REVISION_SEED).txt
export REVISION_PLACE_TCL = $(PROJECT_DIR)/flow/revision_place.tcl

# the bitstream buffers' write data kept +0.042 ns of hold at sign-off after a repair to 0.02 ns, so the
# revision keeps the 0.1 ns of the tree stage after routing too (runs/signoff.rst)
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
