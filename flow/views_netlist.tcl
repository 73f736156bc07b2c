read_db $::env(RESULTS_DIR)/6_final.odb

# The flow's final netlist leaves out the antenna diodes, whose pins the parasitics name, so the hand-off netlist is
# written again with only the cells that have no signal pin left out.
set unwired {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend unwired [$master getName]
        }
    }
}
write_verilog -remove_cells $unwired $::env(VIEWS_DIR)/cabac_top.v
