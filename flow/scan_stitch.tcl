set block [ord::get_db_block]

# a first placement, since the chains follow the cells' places
set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        incr unplaced
    }
}
if {$unplaced} {
    global_placement -density $::env(PLACE_DENSITY)
}

# the clock port behind a clock pin, through clock gates and buffers; an inverted clock is refused
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_stitch.tcl: clock of [[$iterm getInst] getName] passes $master ([$inst getName])"
        }
    }
    return ""
}

set flops {clk {} hclk {} }
set ::first_stages {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $source]} {
        error "scan_stitch.tcl: [$inst getName] is clocked from '$source'"
    }
    dict lappend flops $source $inst
    dict set domain_of [$inst getName] $source
}

# a synchronizer's first stage (stage1 of sync_cell and reset_sync, or any flop fed straight from the other
# domain) may not end a chain, where its capture of scan data would race the other clock
foreach {source insts} $flops {
    foreach inst $insts {
        set name [$inst getName]
        set data_net [[$inst findITerm D] getNet]
        set from_other 0
        if {$data_net ne "NULL"} {
            foreach term [$data_net getITerms] {
                set driver [[$term getInst] getName]
                if {[$term isOutputSignal] && [dict exists $domain_of $driver]
                    && [dict get $domain_of $driver] ne $source} {
                    set from_other 1
                }
            }
        }
        if {$from_other || [string match *stage1* $name]} {
            dict set ::first_stages $name 1
        }
    }
}

# serpentine order over 40 um bands, from south to north
proc by_place {insts} {
    set band [ord::microns_to_dbu 40]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# cuts an ordered list into nearly equal chains
proc split_even {insts count} {
    set total [llength $insts]
    set chains {}
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {(($index + 1) * $total) / $count}]
        lappend chains [lrange $insts $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc stitch {chain index} {
    set block [ord::get_db_block]

    # move a first stage back from the end of the chain
    set last [expr {[llength $chain] - 1}]
    while {[dict exists $::first_stages [[lindex $chain $last] getName]]} {
        incr last -1
        if {$last < 0} {
            error "scan_stitch.tcl: chain $index holds only synchronizer first stages"
        }
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set previous [port_net scan_in\[$index\]]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm Q] connect $previous
        }
    }

    # the RTL ties the scan output low until the chain is stitched
    set bterm [$block findBTerm scan_out\[$index\]]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach term [$old getITerms] {
            set tie [$term getInst]
            $term disconnect
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        $bterm disconnect
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }

    # the chain's end reaches the port through an AND with scan_en, so that scan_out stays low in functional
    # operation and has no timed path there
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_out_gate_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set out [odb::dbNet_create $block scan_out_$index]
    [$gate findITerm X] connect $out
    $bterm connect $out
    puts "scan chain $index: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

set index 0
foreach chain [split_even [by_place [dict get $flops clk]] 7] {
    stitch $chain $index
    incr index
}
stitch [by_place [dict get $flops hclk]] 7
