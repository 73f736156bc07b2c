# The ECO's final layout extracted as sign-off extracts it, by OpenROAD's extractor from the final DEF: the kit's
# rules with the technology LEF's via resistances, once, and each corner's copy with its capacitance scaled by the
# SPEF's unit (12% more at the slow corner and 12% less at the fast one, as in sign-off's extraction of release 1.0)
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_nominal.spef

foreach {corner unit} {slow 1.12 fast 0.88} {
    set input [open $::env(RESULTS_DIR)/eco_nominal.spef]
    set output [open $::env(RESULTS_DIR)/eco_$corner.spef w]
    set units 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT 1 PF} $line]} {
            set line "*C_UNIT $unit PF"
            incr units
        }
        puts $output $line
    }
    close $input
    close $output
    if {$units != 1} {
        error "eco_extract: $units capacitance units in the extraction"
    }
}
