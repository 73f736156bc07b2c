# the outline revision keeps the base outline's scan-inserted logic
if {[info exists ::env(KEEP_LOGIC_TCL)]} {
    source $::env(KEEP_LOGIC_TCL)
}

# setup and hold on wires extracted from the routed layout. Sign-off extracts 12% more capacitance at the slow
# corner than these nominal rules, and its long nets turn slower still: the worst paths read 0.4 to 0.6 ns less
# slack there (runs/routing.rst), so setup is repaired to a margin above that.
remove_fillers
repair_routed_timing -setup_margin 0.7 -hold_margin $::env(ROUTE_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
filler_placement $::env(FILL_CELLS)
check_placement

# SRAMs whose top edges meet move apart after the repair, so that only the nets on their pins change, and with the
# fillers in place, so that the router sees their rails
source $::env(MACRO_SPACE_TCL)
space_macros

report_wire_length -detailed_route -summary > $::env(REPORTS_DIR)/5_route_wire_length.rpt
check_antennas -report_file $::env(REPORTS_DIR)/5_route_antennas.rpt
