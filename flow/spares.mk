# Settings of the spares stage of release 1.2 (flow/spares.tcl), read with the outline revision's flow settings.
# A control register must lie within SPARE_BOUND_UM of a spare of each kind; groups are planned at SPARE_COVER_UM,
# which leaves the rest of the bound for legalisation and the spread of a group, and on a grid of SPARE_GRID_UM
# elsewhere (doc/physical.rst, Spare cells). The timing targets are those of release 1.1's ECO stage.
export SPARE_BOUND_UM = 200
export SPARE_COVER_UM = 120
export SPARE_GRID_UM = 400
export SPARE_SPREAD_UM = 40
SPARES_SETUP_TARGET = 0.1393
SPARES_HOLD_TARGET = 0.0984

# the control registers: register block, crossing, AHB-Lite slave, rotation control and the sequencer's control
# state (request kind, activity, column and the candidate's flags)
export SPARE_CONTROL_PATTERNS = u_core_regs.* u_crossing.* u_ahb_slave.* u_core.u_rotation.* \
    u_sequencer.thread*.kind_q* u_sequencer.thread*.active_q* u_sequencer.thread*.u_column.* \
    u_sequencer.candidate_kind* u_sequencer.candidate_active* u_sequencer.candidate_push* \
    u_sequencer.candidate_error* u_sequencer.candidate_slice_end* u_sequencer.candidate_mb_end* \
    u_sequencer.candidate_from_byte*
