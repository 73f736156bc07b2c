source $::env(REPORT_TCL)
source $::env(SRAM_CLOCK_TCL)
source $::env(CORNERS_TCL)

# the outline revision keeps the base outline's scan-inserted logic
if {[info exists ::env(KEEP_LOGIC_TCL)]} {
    source $::env(KEEP_LOGIC_TCL)
}

# port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 4_tree
report_sram_skew $::env(REPORTS_DIR)/4_tree_sram_skew.rpt

# the 133 MHz grade sets a designed skew on each SRAM port ahead of the repair
if {[info exists ::env(MACRO_SKEW_TCL)]} {
    source $::env(MACRO_SKEW_TCL)
    report_stage_timing 4_skew
    report_sram_skew $::env(REPORTS_DIR)/4_skew_sram_skew.rpt
}

# setup at the slow corner and hold at the fast one
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# tree and repair results
report_stage_timing 4_cts
check_read_skew [report_sram_skew $::env(REPORTS_DIR)/4_sram_skew.rpt]
report_clock_skew -digits 3 > $::env(REPORTS_DIR)/4_clock_skew.rpt
report_clock_latency -digits 3 >> $::env(REPORTS_DIR)/4_clock_skew.rpt

# repair may take buffers out of the scan enable tree, which the fanout limit of 8 then fails
check_buffer_tree scan_en

write_def $::env(RESULTS_DIR)/4_cts.def
