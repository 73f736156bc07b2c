# Settings of the ECO stage of release 1.1 (flow/eco.tcl and flow/eco_timing.tcl), read with the outline revision's
# flow settings. The timing targets are the revision's sign-off figures of release 1.0 less 10 ps: functional setup
# at the slow corner +0.149303 ns and hold at the fast corner +0.108421 ns (runs/signoff.rst).
export ECO_ROUTE_TCL = $(PROJECT_DIR)/flow/eco_route.tcl
ECO_SETUP_TARGET = 0.1393
ECO_HOLD_TARGET = 0.0984
ECO_REPAIR_ROUNDS = 3
