source $::env(OUTLINE_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# keep-out for the chip's temperature and process monitor, on every layer
set size [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
odb::dbBlockage_create $block 0 0 $size $size
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer 0 0 $size $size
    }
}

# rows under the keep-out go, so that no rail is drawn there
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $size || [$box xMin] >= $size} continue
    set site [$row getSite]
    set name [$row getName]
    set origin_y [$box yMin]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set x_end [$box xMax]
    odb::dbRow_destroy $row
    set start [expr {(($size + $site_width - 1) / $site_width) * $site_width}]
    set count [expr {($x_end - $start) / $site_width}]
    odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $count $site_width
}

# the outline revision keeps the base outline's scan-inserted netlist and swaps nothing
if {[info exists ::env(SCAN_SWAP_TCL)]} {
    source $::env(SCAN_SWAP_TCL)
}
report_outline "scan swap"
