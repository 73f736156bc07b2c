source $::env(REPORT_TCL)
source $::env(SRAM_CLOCK_TCL)
source $::env(CORNERS_TCL)

# the nominal extraction, its resistance and capacitance scaled by each corner's wire factor, read for that corner
foreach {corner factor} $::env(WIRE_FACTORS) {
    scale_spef $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final_$corner.spef $factor
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

# extracted timing of the final layout
report_stage_timing 6_final
report_sram_skew $::env(REPORTS_DIR)/6_sram_skew.rpt
report_clock_skew -digits 3 > $::env(REPORTS_DIR)/6_clock_skew.rpt
report_clock_latency -digits 3 >> $::env(REPORTS_DIR)/6_clock_skew.rpt
