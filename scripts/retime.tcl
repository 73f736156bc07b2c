# Timing of a routed layout at a corner in one mode, from sign-off's own database and extraction, with the
# constraints given (the grade's retiming of release 1.3 at 7.5 ns, runs/grade133.rst, Measurement). Every end whose
# worst path has slack below RETIME_SLACK_MAX is written with its start, slack, data arrival and the clock
# arrivals at launch and capture, one line each, for scripts/timing_classes.py.
#   RETIME_LIBS  Liberty files of the corner        RETIME_DB    sign-off's database (layout/final.odb)
#   RETIME_SPEF  sign-off's extraction of the corner, or empty for wires estimated from placement
#   RETIME_SDC   constraint files, read in order    PLATFORM_DIR the platform's folder (setRC.tcl)
#   SIGNOFF_MODE func or shift                     RETIME_CHECK max (setup) or min (hold)
#   RETIME_OUT   the table written                 RETIME_SLACK_MAX  in the SDC's unit, ns
foreach lib $::env(RETIME_LIBS) {
    read_liberty $lib
}
read_db $::env(RETIME_DB)
set ::clock_tree_built 1
foreach sdc $::env(RETIME_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# a layout before routing is timed on wires estimated from placement with the platform's values
if {$::env(RETIME_SPEF) eq ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RETIME_SPEF)] 1]
    read_spef $::env(RETIME_SPEF)
    sta::set_path_divider /
}

set check $::env(RETIME_CHECK)
set limit $::env(RETIME_SLACK_MAX)
set output [open $::env(RETIME_OUT) w]
puts $output [join {mode check end start start_clock end_clock slack_ns arrival_ns required_ns launch_clock_ns capture_clock_ns} \t]
set count 0
foreach end [sta::find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max $limit -sort_by_slack] {
    set path [$end path]
    set start [sta::get_property $end startpoint]
    set start_clock [sta::get_property $end startpoint_clock]
    set end_clock [sta::get_property $end endpoint_clock]
    puts $output [join [list $::env(SIGNOFF_MODE) $check [sta::get_full_name [[$end vertex] pin]] \
                            [sta::get_full_name $start] \
                            [expr {$start_clock eq "NULL" ? "-" : [sta::get_full_name $start_clock]}] \
                            [expr {$end_clock eq "NULL" ? "-" : [sta::get_full_name $end_clock]}] \
                            [format %.4f [expr {[$end slack] * 1e9}]] \
                            [format %.4f [expr {[$end data_arrival_time] * 1e9}]] \
                            [format %.4f [expr {[$end data_required_time] * 1e9}]] \
                            [format %.4f [expr {[$end source_clk_latency] * 1e9}]] \
                            [format %.4f [expr {[$end target_clk_delay] * 1e9}]]] \t]
    incr count
}
close $output
puts "retime: $count ends of mode $::env(SIGNOFF_MODE), check $check, below $::env(RETIME_SLACK_MAX) ns"
