# standard-cell count and area against the core less the macros and the keep-out, the specification's
# utilization; fill and decap cells are left out
proc report_outline {stage} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set size [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set keepout_area [expr {[ord::dbu_to_microns [expr {$size - [$core xMin]}]] \
                            * [ord::dbu_to_microns [expr {$size - [$core yMin]}]]}]
    set free_area [expr {$core_area - $macro_area - $keepout_area}]
    puts [format "outline at %s: %d cells, %.0f um2 of cells, core %.0f um2, macros %.0f um2, free %.0f um2,\
                  utilization %.1f%%" $stage $cells $cell_area $core_area $macro_area $free_area \
              [expr {100.0 * $cell_area / $free_area}]]
}
