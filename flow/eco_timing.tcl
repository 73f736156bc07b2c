# Timing of the ECO layout in one mode at one corner, on its own extraction (flow/eco_extract.tcl), the way sign-off
# times it: the corner's libraries alone, the SDC read behind the built tree. The 50 worst setup ends at the slow
# corner, or hold ends at the fast one, are written for the comparison with sign-off. With ECO_REPAIR set, ends below
# the target get buffers (setup) or delay cells (hold), placed and routed in a session of edits, and the database is
# written again for another round.
set corner $::env(ECO_CORNER)
set mode $::env(SIGNOFF_MODE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/eco_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

set check [dict get {slow max fast min} $corner]
set kind [dict get {max setup min hold} $check]

proc worst_ends {check count} {
    set ends {}
    foreach end [sta::find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 \
                     -sort_by_slack] {
        lappend ends [list [sta::get_full_name [[$end vertex] pin]] [expr {[$end slack] * 1e9}]]
    }
    return [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]]
}

set ends [worst_ends $check 50]
if {[llength $ends] == 0} {
    error "eco_timing: no $kind ends in mode $mode at the $corner corner"
}
set output [open $::env(ECO_TIMING_OUT) w]
foreach end $ends {
    lassign $end pin slack
    puts $output [format "%s\t%s\t%s\t%s\t%.6f" $mode $corner $kind $pin $slack]
}
foreach end [lrange $ends 0 4] {
    lassign $end pin slack
    puts [format "eco timing: %-5s %-4s %-5s %9.4f  %s" $mode $corner $kind $slack $pin]
}
close $output

# repair toward the target, on this corner alone
set target $::env(ECO_TARGET)
set worst [lindex $ends 0 1]
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) && $worst < $target} {
    source $::env(ECO_ROUTE_TCL)
    eco_open
    if {$kind eq "setup"} {
        repair_timing -setup -setup_margin $target -sequence buffer -skip_cell_moves -match_cell_footprint
    } else {
        repair_timing -hold -hold_margin $target -skip_cell_moves -match_cell_footprint
    }
    lassign [eco_close eco_repair_${mode}_$corner] added changed
    if {[llength $added] + [llength $changed] > 0} {
        puts "eco timing: repair added [llength $added] cells and changed the pins of [llength $changed] nets"
        write_db $::env(RESULTS_DIR)/6_1_fill.odb
    } else {
        puts "eco timing: repair made no change"
    }
}
