# Spare cells and decap cells on release 1.1's routed database (the ECO's final layout). The groups are planned
# from the database: one on every control register that has no group within SPARE_COVER_UM, then one on every
# other register that has none within half of SPARE_GRID_UM, each list taken in order of name. With SPARES_PLAN
# set the stage prints the plan and writes nothing. Every cell of the start database keeps its place, the spares
# take the nearest free sites, decap cells fill the gaps of four sites or more before the tie nets are routed,
# and plain fill takes the rest.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set cover [ord::microns_to_dbu $::env(SPARE_COVER_UM)]
set pitch [ord::microns_to_dbu $::env(SPARE_GRID_UM)]

# group mix: gate, master and the level of every input; the register's clock, data and scan pins are low and its
# reset is inactive (high)
set mix {
    nand2_0 sg13g2_nand2_1  {A high B high}
    nand2_1 sg13g2_nand2_1  {A high B high}
    nor2_0  sg13g2_nor2_1   {A low B low}
    nor2_1  sg13g2_nor2_1   {A low B low}
    a21oi   sg13g2_a21oi_1  {A1 high A2 high B1 high}
    xor2    sg13g2_xor2_1   {A low B low}
    mux2    sg13g2_mux2_1   {A0 low A1 low S low}
    inv     sg13g2_inv_2    {A low}
    buf     sg13g2_buf_2    {A low}
    flop    sg13g2_sdfrbpq_1 {D low SCD low SCE low CLK low RESET_B high}
}

proc near_group {x y distance} {
    foreach center $::centers {
        lassign $center cx cy
        if {abs($x - $cx) + abs($y - $cy) <= $distance} {
            return 1
        }
    }
    return 0
}

# control registers of the register block, the crossing, the AHB-Lite slave, the rotation control and the
# sequencer's control state (flow/spares.mk)
set control_patterns $::env(SPARE_CONTROL_PATTERNS)
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm Q] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $control_patterns {
        if {[string match $pattern $name]} {
            set box [$inst getBBox]
            lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
            break
        }
    }
}
set registers [lsort -index 2 $registers]
puts "spares: [llength $registers] control registers"

# groups over the control registers, then the grid
set centers {}
foreach register $registers {
    lassign $register x y
    if {![near_group $x $y $cover]} {
        lappend centers [list $x $y control]
    }
}
set control_groups [llength $centers]

# then groups over every other register that has none within half the grid's pitch
set others {}
foreach inst [$block getInsts] {
    if {[$inst findITerm Q] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        set box [$inst getBBox]
        lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [string map {\\ {}} [$inst getName]]]
    }
}
foreach register [lsort -index 2 $others] {
    lassign $register x y
    if {![near_group $x $y [expr {$pitch / 2}]]} {
        lappend centers [list $x $y grid]
    }
}
set cells_per_group [expr {[llength $mix] / 3}]
set high_pins 0
set low_pins 0
foreach {gate master pins} $mix {
    foreach {pin level} $pins {
        incr ${level}_pins
    }
}
set ties_high [expr {($high_pins + 7) / 8}]
set ties_low [expr {($low_pins + 7) / 8}]
set group_cells [expr {$cells_per_group + $ties_high + $ties_low}]
puts "spares: [llength $centers] groups ($control_groups over control registers, [expr {[llength $centers] - $control_groups}] on the grid),\
    $group_cells cells each ($cells_per_group spares, $ties_high tie-high and $ties_low tie-low for $high_pins and $low_pins inputs),\
    [expr {[llength $centers] * $group_cells}] cells"
set index 0
foreach center $centers {
    lassign $center x y kind
    puts [format "spares: group %02d %-7s at %8.2f %8.2f" $index $kind [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr index
}
if {[info exists ::env(SPARES_PLAN)] && $::env(SPARES_PLAN)} {
    exit
}

# the groups, each cell at the group's spot until legalised; tie cells are shared by at most eight inputs, the
# library's fanout limit
source $::env(ECO_ROUTE_TCL)
eco_open

proc new_cell {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spares: $name exists already"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set index 0
foreach center $centers {
    lassign $center x y
    set group [format spare_%02d $index]
    incr index
    foreach level {high low} master {sg13g2_tiehi sg13g2_tielo} pin {L_HI L_LO} {
        set count [set ties_$level]
        for {set tie 0} {$tie < $count} {incr tie} {
            set net [odb::dbNet_create $block ${group}_${level}_$tie]
            [[new_cell ${group}_tie${level}_$tie $master $x $y] findITerm $pin] connect $net
            set tie_nets($level,$tie) $net
        }
        set used($level) 0
    }
    foreach {gate master pins} $mix {
        set inst [new_cell ${group}_$gate $master $x $y]
        foreach {pin level} $pins {
            [$inst findITerm $pin] connect $tie_nets($level,[expr {$used($level) / 8}])
            incr used($level)
        }
    }
}

# legal places for the new cells only
dict for {inst status} $eco_cells {
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $eco_cells {
    $inst setPlacementStatus $status
}
check_placement

# decap cells in every gap of four sites or more, ahead of routing, so that the router sees their Metal1
filler_placement -prefix decap_ {sg13g2_decap_8 sg13g2_decap_4}
global_connect
set decaps 0
foreach inst [$block getInsts] {
    if {[string match decap_* [$inst getName]]} {
        incr decaps
    }
}
puts "spares: $decaps decap cells"

# the tie nets alone, globally and then in detail
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spares_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/spares_antennas.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# what was added, and where the spares lie against the plan
set added 0
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spares
        set box [$inst getBBox]
        puts [format "spares: %-22s %-18s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
}
puts "spares: $spares spare and tie cells added, $decaps decap cells"
write_db $::env(RESULTS_DIR)/6_1_spares.odb
