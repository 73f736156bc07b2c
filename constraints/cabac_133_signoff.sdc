# Sign-off constraints of the 133 MHz speed grade in its functional mode (configuration cabac-133), read after
# constraints/cabac_133.sdc. The flow does not read this file: with the level bounds below in synthesis and layout
# the grade's layout changed and its final stage no longer converged (run record of the grade, attempt 7), while
# the layout built without them meets every bound here (run record of the grade, Sign-off). Sign-off holds every
# later layout of the grade to them.
#
# After a short core reset, the reset's assertion must clear the core half's armed level, and that level's path
# into the fabric half and the fabric half's unarmed level back into the core half must follow, before an access
# can be performed that the fabric half answers ERROR (design review G-1). The crossing's reset-delay bench passes
# with the reset reaching armed 7.5 ns after rst_n falls and both levels at 2 ns (verification document), so the
# reset's path and the two levels are bounded to fit in it: rst_n to the reset synchronizer 3.0 ns (counted, as
# every port is, from the mean clock arrival at the registers, about 2.2 ns at the slow corner, so the wire itself
# has less), then the synchronizer's output through the reset tree to armed 4.0 ns (timed from its clock-to-output,
# which its clear-to-output about equals), 7.0 ns for the reset in all, and each level's wire to its
# synchronizer's first stage 2.0 ns.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_cells {u_core_reset.stage1$_DFF_PN0_ u_core_reset.stage2$_DFF_PN0_}]
set_max_delay 4.0 -ignore_clock_latency -from [get_cells {u_core_reset.stage2$_DFF_PN0_}] \
    -to [get_cells {u_crossing.armed$_DFF_PP0_}]
set_max_delay 2.0 -ignore_clock_latency -from [get_cells {u_crossing.armed$_DFF_PP0_}] \
    -to [get_cells {u_crossing.u_armed_sync.stage1$_DFF_PP0_}]
set_max_delay 2.0 -ignore_clock_latency -from [get_cells {u_crossing.unarmed$_DFF_PP0_}] \
    -to [get_cells {u_crossing.u_unarmed_sync.stage1$_DFF_PP0_}]
