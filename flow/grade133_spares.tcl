# Spare-cell groups of the 133 MHz grade on the placed design, ahead of the clock tree, with release 1.2's mix,
# spacing and rules (flow/spares.tcl, settings in flow/spares.mk). Decap cells and the wiring of the tie nets
# come later in the flow.

# The stage sources its hooks inside a proc, so the helpers keep their state in a namespace of their own.
namespace eval spare_cells {
    # gate, master and the level of every input; the register's clock, data and scan pins are low and its reset
    # is inactive (high)
    variable mix {
        nand2_0 sg13g2_nand2_1   {A high B high}
        nand2_1 sg13g2_nand2_1   {A high B high}
        nor2_0  sg13g2_nor2_1    {A low B low}
        nor2_1  sg13g2_nor2_1    {A low B low}
        a21oi   sg13g2_a21oi_1   {A1 high A2 high B1 high}
        xor2    sg13g2_xor2_1    {A low B low}
        mux2    sg13g2_mux2_1    {A0 low A1 low S low}
        inv     sg13g2_inv_2     {A low}
        buf     sg13g2_buf_2     {A low}
        flop    sg13g2_sdfrbpq_1 {D low SCD low SCE low CLK low RESET_B high}
    }
    variable flop_master sg13g2_sdfrbpq_1
}

proc spare_cells::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_cells::near_group {centers x y distance} {
    foreach center $centers {
        lassign $center cx cy
        if {abs($x - $cx) + abs($y - $cy) <= $distance} {
            return 1
        }
    }
    return 0
}

# free row length around a spot: twice the group's width in the nine bins around it, and a stretch for the
# register
proc spare_cells::roomy {x y} {
    variable levels
    variable height
    variable bin_width
    variable free
    variable stretch
    variable group_width
    variable register_width
    set row [lsearch -bisect -integer $levels $y]
    if {$row < 0 || $y >= [lindex $levels $row] + $height} {
        return 0
    }
    set room 0
    set longest 0
    for {set band [expr {$row / 3 - 1}]} {$band <= $row / 3 + 1} {incr band} {
        for {set bin [expr {$x / $bin_width - 1}]} {$bin <= $x / $bin_width + 1} {incr bin} {
            if {[info exists free($band,$bin)]} {
                incr room $free($band,$bin)
                set longest [expr {max($longest, $stretch($band,$bin))}]
            }
        }
    }
    return [expr {$room >= 2 * $group_width && $longest >= $register_width}]
}

proc spare_cells::new_cell {name master x y} {
    variable block
    variable db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "grade133_spares.tcl: $name exists already"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# a group's cells at one spot, with its tie nets; a tie cell takes at most eight inputs, the library's fanout
# limit
proc spare_cells::new_group {group x y} {
    variable block
    variable mix
    variable ties
    set insts {}
    foreach level {high low} master {sg13g2_tiehi sg13g2_tielo} pin {L_HI L_LO} {
        for {set tie 0} {$tie < [dict get $ties $level]} {incr tie} {
            set net [odb::dbNet_create $block ${group}_${level}_$tie]
            set inst [new_cell ${group}_tie${level}_$tie $master $x $y]
            [$inst findITerm $pin] connect $net
            lappend insts $inst
            set tie_nets($level,$tie) $net
        }
        set used($level) 0
    }
    foreach {gate master pins} $mix {
        set inst [new_cell ${group}_$gate $master $x $y]
        lappend insts $inst
        foreach {pin level} $pins {
            [$inst findITerm $pin] connect $tie_nets($level,[expr {$used($level) / 8}])
            incr used($level)
        }
    }
    return $insts
}

proc spare_cells::remove_group {insts} {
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
# SPARE_SPREAD_UM from its spot. Otherwise the next spot outward is tried, because rows that look free can still
# be closed to the legaliser and it would carry the group far away. Returns 0 where no spot took the group.
proc spare_cells::place_group {x y kind} {
    variable bin_width
    variable reach_limit
    variable spread_limit
    variable placed
    variable spares
    variable skipped
    set group [format spare_%02d [llength $placed]]
    set limit [expr {$kind eq "grid" ? $reach_limit / 3 : $reach_limit}]
    for {set reach 0} {$reach <= $limit} {incr reach $bin_width} {
        set steps [expr {max(1, $reach / $bin_width)}]
        for {set step 0} {$step < 4 * $steps} {incr step} {
            set side [expr {$step / $steps}]
            set along [expr {($step % $steps) * $bin_width}]
            set spot_x [expr {$x + [lindex [list [expr {$reach - $along}] [expr {-$along}] [expr {$along - $reach}] $along] $side]}]
            set spot_y [expr {$y + [lindex [list $along [expr {$reach - $along}] [expr {-$along}] [expr {$along - $reach}]] $side]}]
            if {![roomy $spot_x $spot_y]} {
                continue
            }
            set insts [new_group $group $spot_x $spot_y]
            # A spot inside a capture strip takes the group in as members, since the strip's region admits
            # nothing else. Release 1.2 did not need this; the grade's strip rows hold the only free sites beside
            # the rotation control between the context stores.
            foreach fence [[ord::get_db_block] getGroups] {
                set region [$fence getRegion]
                if {$region eq "NULL"} continue
                foreach box [$region getBoundaries] {
                    if {$spot_x >= [$box xMin] && $spot_x < [$box xMax] && $spot_y >= [$box yMin] && $spot_y < [$box yMax]} {
                        foreach inst $insts {
                            $fence addInst $inst
                        }
                    }
                }
            }
            detailed_placement
            set spread 0
            foreach inst $insts {
                set box [$inst getBBox]
                set spread [expr {max($spread, abs([$box xMin] - $spot_x) + abs([$box yMin] - $spot_y))}]
            }
            if {$spread <= $spread_limit} {
                foreach inst $insts {
                    $inst setPlacementStatus LOCKED
                    lappend spares $inst
                }
                lappend placed [list $group $kind $spot_x $spot_y $reach $spread]
                return 1
            }
            remove_group $insts
        }
    }
    puts "spares: no room for a $kind group within [ord::dbu_to_microns $limit] um of [ord::dbu_to_microns $x]\
        [ord::dbu_to_microns $y], none placed there"
    lappend skipped [list $x $y $kind]
    return 0
}

# distance from a spot to the nearest spare of each kind (the name's part after the group), tie cells included
proc spare_cells::nearest {x y} {
    variable spares
    set nearest {}
    foreach inst $spares {
        regexp {^spare_\d+_([a-z0-9]+?)(_\d+)?$} [$inst getName] -> kind
        lassign [center $inst] sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {![dict exists $nearest $kind] || $distance < [dict get $nearest $kind]} {
            dict set nearest $kind $distance
        }
    }
    return $nearest
}

proc spare_cells::run {} {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable mix
    variable flop_master
    variable levels
    variable height
    variable bin_width [ord::microns_to_dbu 10]
    variable free
    variable stretch
    variable group_width 0
    variable register_width 0
    variable ties
    variable reach_limit [ord::microns_to_dbu 300]
    variable spread_limit
    variable placed {}
    variable spares {}
    variable skipped {}

    foreach name {SPARE_BOUND_UM SPARE_COVER_UM SPARE_GRID_UM SPARE_SPREAD_UM SPARE_CONTROL_PATTERNS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "grade133_spares.tcl: $name is not set (flow/spares.mk)"
        }
    }
    set cover [ord::microns_to_dbu $::env(SPARE_COVER_UM)]
    set pitch [ord::microns_to_dbu $::env(SPARE_GRID_UM)]
    set bound [ord::microns_to_dbu $::env(SPARE_BOUND_UM)]
    set spread_limit [ord::microns_to_dbu $::env(SPARE_SPREAD_UM)]

    # control registers
    set registers {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm Q] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $::env(SPARE_CONTROL_PATTERNS) {
            if {[string match $pattern $name]} {
                lappend registers [list {*}[center $inst] $name]
                break
            }
        }
    }
    if {![llength $registers]} {
        error "grade133_spares.tcl: no register matches SPARE_CONTROL_PATTERNS"
    }
    set registers [lsort -index 2 $registers]
    puts "spares: [llength $registers] control registers"

    # groups over the control registers, then over every other register that has none within half the grid
    set centers {}
    foreach register $registers {
        lassign $register x y
        if {![near_group $centers $x $y $cover]} {
            lappend centers [list $x $y control]
        }
    }
    set control_groups [llength $centers]
    set others {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm Q] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
            lappend others [list {*}[center $inst] [string map {\\ {}} [$inst getName]]]
        }
    }
    foreach register [lsort -index 2 $others] {
        lassign $register x y
        if {![near_group $centers $x $y [expr {$pitch / 2}]]} {
            lappend centers [list $x $y grid]
        }
    }

    # Free row length in bins of three rows by 10 um, with the longest free stretch that reaches each bin, from
    # every cell but fill and every placement blockage. The segments under a box are found from its lowest row
    # up, since all rows have one height.
    set height [[lindex [$block getRows] 0] getBBox]
    set height [expr {[$height yMax] - [$height yMin]}]
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
    set levels [lsort -integer [dict keys $segments]]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    set taken {}
    foreach box $boxes {
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        for {set row [expr {max(0, [lsearch -bisect -integer $levels $y0])}]} {$row < [llength $levels]} {incr row} {
            set level [lindex $levels $row]
            if {$level >= $y1} {
                break
            }
            foreach segment [dict get $segments $level] {
                lassign $segment sx0 sx1 sy1
                if {$y0 < $sy1 && $x0 < $sx1 && $x1 > $sx0} {
                    dict lappend taken "$level $sx0" [list $x0 $x1]
                }
            }
        }
    }
    array unset free
    array unset stretch
    set row 0
    foreach level $levels {
        set band [expr {$row / 3}]
        foreach segment [dict get $segments $level] {
            lassign $segment sx0 sx1
            set intervals {}
            if {[dict exists $taken "$level $sx0"]} {
                set intervals [lsort -integer -index 0 [dict get $taken "$level $sx0"]]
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
        }
        incr row
    }

    # group size and tie cells
    set high_pins 0
    set low_pins 0
    foreach {gate master pins} $mix {
        set width [[$db findMaster $master] getWidth]
        incr group_width $width
        if {$master eq $flop_master} {
            set register_width $width
        }
        foreach {pin level} $pins {
            incr ${level}_pins
        }
    }
    set ties [dict create high [expr {($high_pins + 7) / 8}] low [expr {($low_pins + 7) / 8}]]
    foreach level {high low} master {sg13g2_tiehi sg13g2_tielo} {
        incr group_width [expr {[dict get $ties $level] * [[$db findMaster $master] getWidth]}]
    }
    set cells_per_group [expr {[llength $mix] / 3}]
    set group_cells [expr {$cells_per_group + [dict get $ties high] + [dict get $ties low]}]

    # every placed cell locked while the groups are legalised
    set statuses {}
    foreach inst [$block getInsts] {
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    set faults {}
    foreach center $centers {
        lassign $center x y kind
        if {![place_group $x $y $kind] && $kind ne "grid"} {
            lappend faults "no room for a control group within 300 um of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
        }
    }

    # A further group on any control register still beyond the bound from a spare of some kind. The first
    # register that stays beyond ends the search, and the summary below is printed before the stage fails.
    set last ""
    while {![llength $faults]} {
        set uncovered ""
        foreach register $registers {
            lassign $register x y
            dict for {kind distance} [nearest $x $y] {
                if {$distance > $bound} {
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
            lappend faults "[lindex $uncovered 2] stays beyond the bound after a group was added on it"
            break
        }
        set last $uncovered
        lassign $uncovered x y
        if {![place_group $x $y extra]} {
            lappend faults "no room for a group within 300 um of [lindex $uncovered 2]"
        }
    }

    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }

    # The spares are kept FIRM, because the legalisation after the clock tree and after each repair would
    # otherwise move them away from the registers that they serve.
    foreach inst $spares {
        $inst setPlacementStatus FIRM
    }
    check_placement

    # The spare registers are left without dont_touch for the clock tree stage. Each clock pin must hang on a
    # tie-low cell, so that the tree takes the register for no sink.
    set marked 0
    foreach inst $spares {
        if {[[$inst getMaster] getName] ne $flop_master} {
            $inst setDoNotTouch 1
            incr marked
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set driver ""
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
                }
            }
        }
        if {$driver ne "sg13g2_tielo/L_LO"} {
            error "grade133_spares.tcl: the clock pin of [$inst getName] is not tied low"
        }
    }

    # summary
    set extra [llength [lsearch -all -index 1 $placed extra]]
    puts "spares: [llength $placed] groups ($control_groups over control registers,\
        [expr {[llength $placed] - $control_groups - $extra}] on the other registers, $extra more for the bound,\
        [llength $skipped] spots without room), $group_cells cells each ($cells_per_group spares,\
        [dict get $ties high] tie-high and [dict get $ties low] tie-low for $high_pins and $low_pins inputs),\
        [llength $spares] cells, $marked of them dont_touch"
    foreach group $placed {
        lassign $group name kind x y reach spread
        puts [format "spares: %s %-7s at %8.2f %8.2f, %6.2f um from its register, cells within %5.2f um" $name \
            $kind [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $reach] \
            [ord::dbu_to_microns $spread]]
    }
    set worst {}
    set beyond {}
    foreach register $registers {
        lassign $register x y name
        set far {}
        dict for {kind distance} [nearest $x $y] {
            if {![dict exists $worst $kind] || $distance > [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $distance $name]
            }
            if {$distance > $bound} {
                lappend far $kind
            }
        }
        if {[llength $far]} {
            lappend beyond [list $name $far]
        }
    }
    foreach kind [lsort [dict keys $worst]] {
        lassign [dict get $worst $kind] distance name
        puts [format "spares: worst distance to a %-8s %6.1f um at %s" $kind [ord::dbu_to_microns $distance] $name]
    }
    puts "spares: [expr {[llength $registers] - [llength $beyond]}] of [llength $registers] control registers within\
        $::env(SPARE_BOUND_UM) um of a spare of each kind"
    foreach register [lrange $beyond 0 19] {
        lassign $register name far
        puts "spares: beyond the bound: $name ([join $far {, }])"
    }
    if {[llength $beyond] > 20} {
        puts "spares: beyond the bound: [expr {[llength $beyond] - 20}] more"
    }
    foreach fault $faults {
        puts "spares: $fault"
    }
    if {[llength $beyond] || [llength $faults]} {
        error "grade133_spares.tcl: [llength $beyond] of [llength $registers] control registers beyond\
            $::env(SPARE_BOUND_UM) um of a spare of some kind, with [llength $faults] faults in placing the groups"
    }
}

spare_cells::run
