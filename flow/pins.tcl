set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# spreads the ports evenly over one stretch of an edge, in the order given
proc place_edge {groups side layer from to} {
    set block [ord::get_db_block]
    set names {}
    foreach group $groups {
        set found [lsort -dictionary [lmap bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match $group $name] && ![string match "$group\\\[*" $name]} continue
            set name
        }]]
        if {![llength $found]} {
            error "pins.tcl: no port matches $group"
        }
        lappend names {*}$found
    }
    set step [expr {($to - $from) / [llength $names]}]
    set die [$block getDieArea]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $side {
            west  { set location [list 0 $along] }
            east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
            south { set location [list $along 0] }
            north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts "pins: [llength $names] on the $side edge from $from to $to um"
}

# west, east and south pins stand where the reduced outline allows, and keep their places in both outlines

# slice data, in the channel between the bitstream buffer tiers
place_edge {s_axis_tdata s_axis_tkeep s_axis_tid s_axis_tlast s_axis_tvalid s_axis_tready s_axis_room} \
    west Metal3 645 720

# ahb-lite, above the east macros
place_edge {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
            ahb_hrdata ahb_hreadyout ahb_hresp ahb_irq} \
    east Metal3 800 1150

# clocks, resets and scan, east of line buffer 0; the last two scan outputs lie under line buffer 1
place_edge {scan_in scan_en test_mode rst_n clk hclk hresetn scan_out} \
    south Metal2 990 1410

# syntax elements, above the logic region between the context stores and the east macros; only these move
# with the height
place_edge {se_data se_valid se_ready} north Metal2 1160 [expr {$die_width - 0.96 - 784.48 - 10}]

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "pins.tcl: ports without a place: $unplaced"
}
