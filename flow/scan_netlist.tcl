# The frozen scan-inserted netlist of the base outline, a product of its flow: the database right after the
# chains are stitched and before any repair, written as Verilog (3_scan.v) and as DEF with its places and
# pins (3_scan.def). The outline revision reads the netlist unchanged, and its sign-off compares its final
# layout with the DEF.
read_db $::env(RESULTS_DIR)/3_1_place_gp_skip_io.odb
write_verilog $::env(RESULTS_DIR)/3_scan.v
write_def $::env(RESULTS_DIR)/3_scan.def
