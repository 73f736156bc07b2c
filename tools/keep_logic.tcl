# The outline revision keeps the base outline's scan-inserted logic: no pin swaps, no rebuilt cones, no dropped
# inverters and no copied registers or clock gates, so that repair only sizes, buffers and clones gates. laypnr
# stores the setting in the design; each stage of the revision sources it again.
set_opt_config -keep_logic 1 -copy_registers off
