source $::env(OUTLINE_TCL)

# the outline revision keeps the base outline's scan-inserted logic
if {[info exists ::env(KEEP_LOGIC_TCL)]} {
    source $::env(KEEP_LOGIC_TCL)
}

# setup repair on the placed design; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint -verbose
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_outline placement

# the 133 MHz grade places its spare groups here, ahead of the clock tree
if {[info exists ::env(PLACE_SPARES_TCL)]} {
    source $::env(PLACE_SPARES_TCL)
    estimate_parasitics -placement
}

# worst paths of each clock at the slow corner
set report $::env(REPORTS_DIR)/3_worst_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# read and write paths of the SRAMs
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
report_checks -path_delay max -corner slow -from $macros -group_path_count 13 -endpoint_path_count 1 \
    -format end >> $report
report_checks -path_delay max -corner slow -to [get_pins -of_objects $macros -filter "direction == input"] \
    -group_path_count 13 -format end >> $report

write_def $::env(RESULTS_DIR)/3_place.def
