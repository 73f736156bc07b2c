report_wire_length -detailed_route -summary > $::env(REPORTS_DIR)/5_route_wire_length.rpt
check_antennas -report_file $::env(REPORTS_DIR)/5_route_antennas.rpt
