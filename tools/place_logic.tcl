# The revision's timing-driven global placement runs with the logic free but for rebuilt cones and copied
# registers: under -keep_logic 1 laypnr's placement ended 330,000 um longer (runs/outline_revision.rst).
# Sizes, buffers and like-pin swaps are what the frozen logic allows. The flow sets -keep_logic 1 again after
# the placement (keep_logic.tcl), since the setting is stored in the design.
set_opt_config -keep_logic 0 -placement_remap 0 -copy_registers off
