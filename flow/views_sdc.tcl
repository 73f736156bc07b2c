set corner $::env(VIEW_CORNER)
set mode $::env(SIGNOFF_MODE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

# Sign-off reads the SDC once for each mode and corner behind the built tree, where each port delay counts from
# the register nearest the mean clock arrival, so the reference pins are chosen here with this corner alone.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
write_sdc -no_timestamp $::env(VIEWS_DIR)/cabac_top_${mode}_$corner.sdc
