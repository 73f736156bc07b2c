# Two SRAMs whose top edges meet (the bitstream buffers and context stores of each tier, the table and line buffer
# 2) break the kit's rules NW.b (0.62 um) and M2.b (0.21 um): the kit's SRAM layouts draw NWell up to that edge and
# Metal2 within 0.03 um of it; sign-off, which takes the SRAMs as black boxes, reads their NWell as different nets
# and asks 1.8 um (NW.b1). On the routed database the upper SRAM of each such pair moves up by MACRO_SPACE_UM
# into its 4 um halo, where no row lies, and the nets on its pins are routed again; the detailed router also
# moves any other wire that the moved SRAM now meets. Every cell and the rest of the wiring keep their places, so
# that the placement and the tree that met timing stand. The stage fails if two SRAMs stay closer than the space
# or the router leaves a violation.
proc space_macros {} {
    set block [ord::get_db_block]
    set space [ord::microns_to_dbu $::env(MACRO_SPACE_UM)]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]

    # the upper SRAM of each pair whose edges meet, or stand closer than the space, with their x ranges overlapping
    set upper {}
    foreach first $macros {
        set low [$first getBBox]
        foreach second $macros {
            set high [$second getBBox]
            if {$first eq $second || [$high xMin] >= [$low xMax] || [$low xMin] >= [$high xMax]} continue
            set gap [expr {[$high yMin] - [$low yMax]}]
            if {$gap >= 0 && $gap < $space && $second ni $upper} {
                lappend upper $second
            }
        }
    }

    set nets {}
    foreach inst $upper {
        set box [$inst getBBox]
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $space}]
        $inst setPlacementStatus FIRM
        puts [format "macro space: %s up by %.2f um to y %.2f um" [$inst getName] [ord::dbu_to_microns $space] \
                  [ord::dbu_to_microns [[$inst getBBox] yMin]]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
                lappend nets $net
            }
        }
    }

    # every pair of SRAMs now at least the space apart
    foreach first $macros {
        set a [$first getBBox]
        foreach second $macros {
            if {$first eq $second} continue
            set b [$second getBBox]
            set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
            set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
            if {max($dx, $dy) < $space} {
                error "macro_space: [$first getName] and [$second getName] stand\
                       [ord::dbu_to_microns [expr {max($dx, $dy)}]] um apart"
            }
        }
    }
    if {[llength $upper] == 0} {
        puts "macro space: no SRAMs closer than [ord::dbu_to_microns $space] um"
        return
    }

    # the nets on the moved pins, routed again; the layer adjustments of the global route stage
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set report $::env(REPORTS_DIR)/macro_space_drc.rpt
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set violations [llength [regexp -all -inline {violation type:} [read [set file [open $report]]]]]
    close $file
    puts "macro space: [llength $upper] SRAMs moved, [llength $nets] nets routed again, $violations router violations"
    if {$violations > 0} {
        error "macro_space: $violations router violations after the SRAMs moved"
    }
}
