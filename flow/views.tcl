set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef
set_propagated_clock [all_clocks]

# the model holds the tree's own latency and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cabac_top_$corner $::env(VIEWS_DIR)/cabac_top_$corner.lib
