# A session of edits on a routed database, for the change and for timing repair at the ECO stage: the cells
# of the database keep their places, the new cells take the nearest free sites, and only the nets whose pins
# changed are routed again, globally and then in detail.

proc eco_open {} {
    global eco_cells eco_pins
    set block [ord::get_db_block]
    remove_fillers
    set eco_cells {}
    set eco_pins {}
    foreach inst [$block getInsts] {
        dict set eco_cells $inst [$inst getPlacementStatus]
    }
    foreach net [$block getNets] {
        dict set eco_pins $net [net_pins $net]
    }

    # the layer adjustments of the routed stage (flow/global_route.tcl)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -start_incremental
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# returns the new cells and the nets whose pins changed
proc eco_close {report} {
    global eco_cells eco_pins
    set block [ord::get_db_block]
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $eco_cells $inst]} {
            lappend added $inst
        }
    }
    set changed {}
    foreach net [$block getNets] {
        if {![dict exists $eco_pins $net] || [dict get $eco_pins $net] ne [net_pins $net]} {
            lappend changed $net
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
    global_connect

    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/${report}_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/${report}_antennas.rpt

    # fill where the database had it, less the sites of the new cells
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    return [list $added $changed]
}
