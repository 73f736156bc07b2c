# Placement blockages over the two narrow upright channels, the gap between the bitstream buffers and the
# context stores and the strip between the east column and the east edge. With the tiers' Metal2 to Metal4
# blocked by the SRAMs, these channels carry most of the upright wiring there, and the cells that the placer
# put into them took Metal2 for their pins: global routing overflowed mostly in these two channels
# (runs/routing.rst). They are set after the scan chains are stitched, so the chains do not change.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set bitstream_east 0
set context_west [$core xMax]
set tiers_low [$core yMax]
set tiers_high 0
set column_east 0
set column_top 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match *2P_512x32* $master]} {
        set bitstream_east [expr {max($bitstream_east, [$box xMax])}]
        set tiers_low [expr {min($tiers_low, [$box yMin])}]
        set tiers_high [expr {max($tiers_high, [$box yMax])}]
    } elseif {[string match *2P_512x16* $master]} {
        set context_west [expr {min($context_west, [$box xMin])}]
    } elseif {[$box xMin] > $middle} {
        set column_east [expr {max($column_east, [$box xMax])}]
        set column_top [expr {max($column_top, [$box yMax])}]
    }
}
foreach {name x0 y0 x1 y1} [list gap $bitstream_east $tiers_low $context_west $tiers_high \
                                 strip $column_east [$core yMin] [$core xMax] $column_top] {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    puts [format "channel %s: x %.2f to %.2f um, y %.2f to %.2f um, no cells" $name [ord::dbu_to_microns $x0] \
              [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}
