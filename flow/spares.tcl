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

# Free row length in bins of three rows by 10 um, with the longest free stretch that reaches each bin, from every
# cell but fill and every placement blockage. A group goes to the nearest spot whose nine bins around it hold
# twice the group's width and a stretch for its register; in a packed strip the legaliser would otherwise carry
# the group hundreds of microns away.
set bin_width [ord::microns_to_dbu 10]
set height [[lindex [$block getRows] 0] getBBox]
set height [expr {[$height yMax] - [$height yMin]}]
set segments {}
set levels {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend levels [$box yMin]
}
set levels [lsort -integer -unique $levels]
set level_index {}
set index 0
foreach level $levels {
    dict set level_index $level $index
    incr index
}
set taken {}
proc take {x0 y0 x1 y1} {
    set index 0
    foreach segment $::segments {
        lassign $segment sx0 sy0 sx1 sy1
        if {$y0 < $sy1 && $y1 > $sy0 && $x0 < $sx1 && $x1 > $sx0} {
            dict lappend ::taken $index [list $x0 $x1]
        }
        incr index
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
        set box [$inst getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
array set free {}
array set stretch {}
set index 0
foreach segment $segments {
    lassign $segment sx0 sy0 sx1 sy1
    set band [expr {[dict get $level_index $sy0] / 3}]
    set intervals {}
    if {[dict exists $taken $index]} {
        set intervals [lsort -integer -index 0 [dict get $taken $index]]
    }
    lappend intervals [list $sx1 $sx1]
    set start $sx0
    foreach interval $intervals {
        lassign $interval x0 x1
        set x0 [expr {min($x0, $sx1)}]
        if {$x0 > $start} {
            set length [expr {$x0 - $start}]
            for {set bin [expr {$start / $bin_width}]} {$bin <= ($x0 - 1) / $bin_width} {incr bin} {
                set overlap [expr {min($x0, ($bin + 1) * $bin_width) - max($start, $bin * $bin_width)}]
                set key "$band,$bin"
                set free($key) [expr {[info exists free($key)] ? $free($key) + $overlap : $overlap}]
                if {![info exists stretch($key)] || $stretch($key) < $length} {
                    set stretch($key) $length
                }
            }
        }
        set start [expr {max($start, $x1)}]
    }
    incr index
}

set group_width 0
set register_width 0
foreach {gate master pins} $mix {
    set width [[$db findMaster $master] getWidth]
    incr group_width $width
    if {[string match *dfr* $master]} {
        set register_width $width
    }
}
foreach master {sg13g2_tiehi sg13g2_tielo sg13g2_tielo} {
    incr group_width [[$db findMaster $master] getWidth]
}

proc roomy {x y} {
    set row ""
    foreach level $::levels {
        if {$y >= $level && $y < $level + $::height} {
            set row [dict get $::level_index $level]
            break
        }
    }
    if {$row eq ""} {
        return 0
    }
    set room 0
    set longest 0
    for {set band [expr {$row / 3 - 1}]} {$band <= $row / 3 + 1} {incr band} {
        for {set bin [expr {$x / $::bin_width - 1}]} {$bin <= $x / $::bin_width + 1} {incr bin} {
            if {[info exists ::free($band,$bin)]} {
                incr room $::free($band,$bin)
                set longest [expr {max($longest, $::stretch($band,$bin))}]
            }
        }
    }
    return [expr {$room >= 2 * $::group_width && $longest >= $::register_width}]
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

# a group's cells at one spot, with its tie nets; tie cells are shared by at most eight inputs, the library's
# fanout limit
proc new_group {group x y} {
    set insts {}
    foreach level {high low} master {sg13g2_tiehi sg13g2_tielo} pin {L_HI L_LO} {
        for {set tie 0} {$tie < [set ::ties_$level]} {incr tie} {
            set net [odb::dbNet_create $::block ${group}_${level}_$tie]
            set inst [new_cell ${group}_tie${level}_$tie $master $x $y]
            [$inst findITerm $pin] connect $net
            lappend insts $inst
            set tie_nets($level,$tie) $net
        }
        set used($level) 0
    }
    foreach {gate master pins} $::mix {
        set inst [new_cell ${group}_$gate $master $x $y]
        lappend insts $inst
        foreach {pin level} $pins {
            [$inst findITerm $pin] connect $tie_nets($level,[expr {$used($level) / 8}])
            incr used($level)
        }
    }
    return $insts
}

proc remove_group {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_* [$net getName]]} {
                dict set nets $net 1
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach net [dict keys $nets] {
        odb::dbNet_destroy $net
    }
}

# Each group is legalised on its own, every other cell locked, and kept where no cell went further than
# SPARE_SPREAD_UM from its spot. Otherwise the next spot outward is tried: rows that look free can still be
# closed to the legaliser (beside the memories), and it would carry the group hundreds of microns away.
set spread_limit [ord::microns_to_dbu $::env(SPARE_SPREAD_UM)]
set reach_limit [ord::microns_to_dbu 300]
dict for {inst status} $eco_cells {
    $inst setPlacementStatus LOCKED
}
set placed {}
set spares {}
set skipped {}
proc place_group {x y kind} {
    set group [format spare_%02d [llength $::placed]]
    set limit [expr {$kind eq "grid" ? $::reach_limit / 3 : $::reach_limit}]
    for {set reach 0} {$reach <= $limit} {incr reach $::bin_width} {
        set steps [expr {max(1, $reach / $::bin_width)}]
        for {set step 0} {$step < 4 * $steps} {incr step} {
            set side [expr {$step / $steps}]
            set along [expr {($step % $steps) * $::bin_width}]
            set spot_x [expr {$x + [lindex [list [expr {$reach - $along}] [expr {-$along}] [expr {$along - $reach}] $along] $side]}]
            set spot_y [expr {$y + [lindex [list $along [expr {$reach - $along}] [expr {-$along}] [expr {$along - $reach}]] $side]}]
            if {![roomy $spot_x $spot_y]} {
                continue
            }
            set insts [new_group $group $spot_x $spot_y]
            detailed_placement
            set spread 0
            foreach inst $insts {
                set box [$inst getBBox]
                set spread [expr {max($spread, abs([$box xMin] - $spot_x) + abs([$box yMin] - $spot_y))}]
            }
            if {$spread <= $::spread_limit} {
                foreach inst $insts {
                    $inst setPlacementStatus LOCKED
                    lappend ::spares $inst
                }
                lappend ::placed [list $group $kind $spot_x $spot_y $reach $spread]
                return
            }
            remove_group $insts
        }
    }
    set message "no room for a group within [ord::dbu_to_microns $limit] um of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    if {$kind ne "grid"} {
        error "spares: $message"
    }
    puts "spares: $message, none placed there"
    lappend ::skipped [list $x $y]
}
foreach center $centers {
    place_group {*}$center
}

# a further group on any control register still beyond the bound from a spare of some kind
set bound [ord::microns_to_dbu $::env(SPARE_BOUND_UM)]
set last ""
while {1} {
    set by_kind {}
    foreach inst $spares {
        regexp {^spare_\d+_([a-z0-9]+?)(_\d+)?$} [$inst getName] -> kind
        set box [$inst getBBox]
        dict lappend by_kind $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set uncovered ""
    foreach register $registers {
        lassign $register x y
        dict for {kind places} $by_kind {
            set nearest ""
            foreach place $places {
                set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $bound} {
                set uncovered $register
                break
            }
        }
        if {$uncovered ne ""} {
            break
        }
    }
    if {$uncovered eq ""} {
        break
    }
    if {$uncovered eq $last} {
        error "spares: [lindex $uncovered 2] stays beyond the bound after a group was added on it"
    }
    set last $uncovered
    lassign $uncovered x y
    place_group $x $y extra
}

dict for {inst status} $eco_cells {
    $inst setPlacementStatus $status
}
foreach inst $spares {
    $inst setPlacementStatus PLACED
}
check_placement

set extra [llength [lsearch -all -index 1 $placed extra]]
puts "spares: [llength $placed] groups ($control_groups over control registers, [expr {[llength $placed] - $control_groups - $extra}] on\
    the other registers, $extra more for the bound), $group_cells cells each ($cells_per_group spares, $ties_high tie-high and\
    $ties_low tie-low for $high_pins and $low_pins inputs), [llength $spares] cells"
foreach group $placed {
    lassign $group name kind x y reach spread
    puts [format "spares: %s %-7s at %8.2f %8.2f, %6.2f um from its register, cells within %5.2f um" $name $kind \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $reach] [ord::dbu_to_microns $spread]]
}
if {[info exists ::env(SPARES_PLAN)] && $::env(SPARES_PLAN)} {
    exit
}

# decap cells in every gap of four sites or more, ahead of routing, so that the router sees their Metal1
# The filler step must close every gap, so the narrow ones take fill cells here, which go again at once and come
# back with the fill after routing.
filler_placement -prefix decap_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set decaps 0
foreach inst [$block getInsts] {
    if {[string match decap_* [$inst getName]]} {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        } else {
            incr decaps
        }
    }
}
global_connect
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
