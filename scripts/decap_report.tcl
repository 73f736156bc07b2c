# Decap cells of a layout by kind and by tile of the core, with their capacitance between VDD and VSS
foreach lef $::env(DECAP_LEFS) {
    read_lef $lef
}
read_def $::env(DECAP_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set columns 4
set rows 3
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]
array set capacitance $::env(DECAP_CAPACITANCE_FF)

set total 0.0
array set count {}
array set tile {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists capacitance($master)]} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] - [$core xMin]) / $tile_width)}]
    set row [expr {int(([$box yMin] - [$core yMin]) / $tile_height)}]
    set count($master) [expr {[info exists count($master)] ? $count($master) + 1 : 1}]
    set tile($column,$row) [expr {[info exists tile($column,$row)] ? $tile($column,$row) + $capacitance($master) : $capacitance($master)}]
    set total [expr {$total + $capacitance($master)}]
}
if {[array size count] == 0} {
    puts "decap report: FAIL, no decap cells in $::env(DECAP_DEF)"
    exit 1
}
foreach master [lsort [array names count]] {
    puts [format "decap report: %-16s %6d cells of %5.1f fF" $master $count($master) $capacitance($master)]
}
puts [format "decap report: %.3f nF between VDD and VSS" [expr {$total / 1e6}]]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line "decap report: tiles (pF), row [expr {$row + 1}] from the south:"
    for {set column 0} {$column < $columns} {incr column} {
        append line [format " %7.1f" [expr {[info exists tile($column,$row)] ? $tile($column,$row) / 1000.0 : 0.0}]]
    }
    puts $line
}
