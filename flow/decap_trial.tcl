# The kit's decap cells as the flow would place them with fill: after detailed routing, in every gap of four
# sites or more, on release 1.1's routed database. Only for the M1.b trial of the spares stage (runs/spares.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

remove_fillers
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        incr decaps
    }
}
puts "decap trial: $decaps decap cells placed as fill"
write_def $::env(RESULTS_DIR)/6_final.def
