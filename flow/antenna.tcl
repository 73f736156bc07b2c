source $::env(REPORT_TCL)

# diodes with a margin on the ratio, since the rerouted nets of later steps can grow
repair_antennas -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/5_grt_antennas.rpt

estimate_parasitics -global_routing
report_stage_timing 5_grt
report_wire_length -global_route -summary > $::env(REPORTS_DIR)/5_grt_wire_length.rpt
write_def $::env(RESULTS_DIR)/5_1_grt.def
