# The final report of a routed layout in one mode at one corner, by OpenROAD's timer (sign-off's), from the final
# DEF and the final stage's extraction of the corner (flow/eco_extract.tcl): the corner's libraries alone, the SDC
# read behind the built tree. The 50 worst setup ends at the slow corner, or hold ends at the fast one, are written
# as mode, corner, check, end and slack in ns, for the comparison with sign-off (scripts/eco_correlation.py).
# It repairs nothing. The grade's final stage decides its repair on the router's own timer, which times the
# reference pin of an output's hold check with its late clock arrival and reconvergence credit, where this timer
# and sign-off take the early arrival (runs/grade133.rst, Sign-off).
#   REPORT_LEFS  technology, cell and macro LEFs     REPORT_DEF   the final DEF
#   REPORT_LIBS  Liberty files of the corner         REPORT_SPEF  the extraction of the corner
#   REPORT_SDC   the constraint files, read in order REPORT_CORNER slow or fast
#   SIGNOFF_MODE func or shift                      REPORT_OUT   the table written
foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_def $::env(REPORT_DEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(REPORT_SPEF)] 1]
read_spef $::env(REPORT_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
foreach sdc $::env(REPORT_SDC) {
    read_sdc $sdc
}

set corner $::env(REPORT_CORNER)
set mode $::env(SIGNOFF_MODE)
set check [dict get {slow max fast min} $corner]
set kind [dict get {max setup min hold} $check]

set ends {}
foreach end [sta::find_timing_paths -path_delay $check -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [sta::get_full_name [[$end vertex] pin]] [expr {[$end slack] * 1e9}]]
}
set ends [lrange [lsort -real -index 1 $ends] 0 49]
if {[llength $ends] == 0} {
    error "final_report: no $kind ends in mode $mode at the $corner corner"
}
set output [open $::env(REPORT_OUT) w]
foreach end $ends {
    lassign $end pin slack
    puts $output [format "%s\t%s\t%s\t%s\t%.6f" $mode $corner $kind $pin $slack]
}
close $output
foreach end [lrange $ends 0 4] {
    lassign $end pin slack
    puts [format "final report: %-5s %-4s %-5s %9.4f  %s" $mode $corner $kind $slack $pin]
}
