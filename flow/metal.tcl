# Release 1.3 of the tapeout outline: a metal-only change on release 1.2's routed database, through the spare cells
# that it placed (metal/rtl.patch). No cell is added, removed, moved or resized; fill and decap cells stay.
#
#   crossing, fabric half (hclk):
#     spare_18_inv     unarmed_next = ~u_armed_sync.stage2
#     spare_18_flop    u_crossing.unarmed <= unarmed_next, cleared by the fabric half's reset
#     spare_18_buf     its clock leaf, beside the leaf buffer of the armed synchronizer
#   crossing, core half (clk), a synchronizer of two registers with nothing between them:
#     spare_15_flop    u_unarmed_sync.stage1 <= u_crossing.unarmed
#     spare_00_flop    u_unarmed_sync.stage2 <= stage1
#     spare_18_mux2    armed_block = stage2 ? request_seen : 1, into pin A2 of the armed register's a21oi, which
#                      so computes linked_seen & (armed | ~request_seen & unarmed_seen)
#   AHB slave, read data of ID (0x43414201 becomes 0x43414202):
#     spare_07_nor2_0  low_zero  = ~(haddr[3] | haddr[1:0] | haddr[7:4] nonzero) & ~haddr[2]
#     spare_07_nand2_0 not_id    = ~(low_zero & haddr[15:8] == 0)
#     spare_07_nor2_1  id_load   = ~not_id & load (an accepted transfer to address 0)
#     spare_07_xor2    hrdata[0] next = next ^ id_load (the ID's bit 0 is 1 in every such cycle)
#     spare_07_mux2    hrdata[1] next = id_load ? 1 : next
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set fanout_limit 8
set changed {}
set used {}
set rewired {}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no cell $name"
    }
    return $inst
}

# registers by their RTL name; synthesis adds the kind after a '$'
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [plain [$inst getName]]] == 0 && [$inst findITerm Q] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "metal: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    return $net
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc place_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [place_of $a] ax ay
    lassign [place_of $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the root of a buffer tree: the first driver that is not a buffer
proc tree_root {net} {
    while {1} {
        set inst [driver $net]
        if {$inst eq "" || ![regexp {^sg13g2_(buf|clkbuf)} [[$inst getMaster] getName]]} {
            return [expr {$inst eq "" ? [$net getName] : [$inst getName]}]
        }
        set net [pin_net $inst A]
    }
}

# A clock leaf, reset or scan enable for a spare register: the net that drives this pin of the nearest register
# whose net has the same root as the reference register's and room for one more load under Liberty's fanout limit.
# A clock must come straight from its port through buffers, never from behind a clock gate, or a synchronizer
# stage would stop sampling whenever the gate is shut.
proc neighbour_net {spare reference pin} {
    set root [tree_root [pin_net $reference $pin]]
    if {$pin eq "CLK" && [$::block findBTerm $root] eq "NULL"} {
        error "metal: the clock of [$reference getName] comes from $root, not from a clock port"
    }
    set best ""
    foreach inst [$::block getInsts] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {[loads $net] >= $::fanout_limit || [tree_root $net] ne $root} {
            continue
        }
        set gap [distance $spare $inst]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net [$inst getName]]
        }
    }
    if {$best eq ""} {
        error "metal: no net with room for [$spare getName]/$pin under [$reference getName]'s root $root"
    }
    lassign $best gap net beside
    puts [format "metal: %s/%s on %s (beside %s, %.1f um), root %s" [$spare getName] $pin [$net getName] \
        [plain $beside] [ord::dbu_to_microns $gap] $root]
    return $net
}

proc spare {name} {
    set inst [find_inst $name]
    lappend ::used $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::changed $old
        $iterm disconnect
    }
    if {[$iterm isInputSignal] && [loads $net] >= $::fanout_limit} {
        error "metal: [$net getName] has $::fanout_limit loads already, none left for [$inst getName]/$pin"
    }
    $iterm connect $net
    lappend ::changed $net
    dict set ::rewired $inst 1
}

# the scan chain link from a register to the scan input that it drives directly
proc scan_next {inst} {
    set next {}
    foreach iterm [[pin_net $inst Q] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend next $iterm
        }
    }
    if {[llength $next] != 1} {
        error "metal: [$inst getName] drives [llength $next] scan inputs"
    }
    return [lindex $next 0]
}

# route guides of the changed nets only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# crossing, fabric half
set armed_sync [register u_crossing.u_armed_sync.stage2]
set request [register u_crossing.request]
set unarmed_inverter [spare spare_18_inv]
set unarmed [spare spare_18_flop]
set unarmed_next [new_net u_crossing.unarmed_next]
connect $unarmed_inverter A [pin_net $armed_sync Q]
connect $unarmed_inverter Y $unarmed_next
connect $unarmed D $unarmed_next

# Every hclk leaf near the crossing drives eight registers, Liberty's fanout limit, so the register gets a leaf of
# its own: the group's spare buffer on the net that drives the nearest leaf buffers.
set unarmed_buffer [spare spare_18_buf]
set unarmed_clock [new_net u_crossing.unarmed_clock]
set leaf_buffer [driver [pin_net $armed_sync CLK]]
if {[$block findBTerm [tree_root [pin_net $leaf_buffer A]]] eq "NULL"} {
    error "metal: the armed synchronizer's clock does not come from a clock port"
}
connect $unarmed_buffer A [pin_net $leaf_buffer A]
connect $unarmed_buffer X $unarmed_clock
connect $unarmed CLK $unarmed_clock
connect $unarmed RESET_B [neighbour_net $unarmed $armed_sync RESET_B]
connect $unarmed SCE [neighbour_net $unarmed $armed_sync SCE]

# the fabric half's chain: request, unarmed, then what followed request
set after_request [scan_next $request]
set unarmed_q [new_net u_crossing.unarmed]
connect $unarmed SCD [pin_net $request Q]
connect $unarmed Q $unarmed_q
connect [$after_request getInst] SCD $unarmed_q

# crossing, core half: the synchronizer, in the clk chain after the link synchronizer
set linked_sync [register u_crossing.u_linked_sync.stage2]
set stage1 [spare spare_15_flop]
set stage2 [spare spare_00_flop]
set stage1_q [new_net u_crossing.u_unarmed_sync.stage1]
set stage2_q [new_net u_crossing.u_unarmed_sync.stage2]
set after_link [scan_next $linked_sync]
foreach flop [list $stage1 $stage2] {
    connect $flop CLK [neighbour_net $flop $linked_sync CLK]
    connect $flop RESET_B [neighbour_net $flop $linked_sync RESET_B]
    connect $flop SCE [neighbour_net $flop $linked_sync SCE]
}
connect $stage1 D $unarmed_q
connect $stage1 SCD [pin_net $linked_sync Q]
connect $stage1 Q $stage1_q
connect $stage2 D $stage1_q
connect $stage2 SCD $stage1_q
connect $stage2 Q $stage2_q
connect [$after_link getInst] SCD $stage2_q

# the armed register's a21oi takes request_seen on A2; with the mux it takes request_seen | ~unarmed_seen
set armed [register u_crossing.armed]
set armed_gate [driver [pin_net $armed D]]
set request_seen [pin_net [register u_crossing.u_request_sync.stage2] Q]
if {[[$armed_gate getMaster] getName] ne "sg13g2_a21oi_1" || [pin_net $armed_gate A2] ne $request_seen} {
    error "metal: the armed register's gate is not the a21oi with request_seen on A2"
}
set block_mux [spare spare_18_mux2]
set armed_block [new_net u_crossing.armed_block]
connect $block_mux S $stage2_q
connect $block_mux A1 $request_seen
connect $block_mux A0 [pin_net [find_inst spare_18_tiehigh_0] L_HI]
connect $block_mux X $armed_block
connect $armed_gate A2 $armed_block

# AHB slave: the ID's two low bits, on the D pins of ahb_hrdata[0] and [1]
set address_low [find_net net23486]
set address_high [find_net net19240]
set not_load [find_net net11926]
set address_2 [pin_net [[lindex [[[$block findBTerm {ahb_haddr[2]}] getNet] getITerms] 0] getInst] X]
set bit0 [register {u_ahb_slave.ahb_hrdata[0]}]
set bit1 [register {u_ahb_slave.ahb_hrdata[1]}]
set next0 [pin_net $bit0 D]
set next1 [pin_net $bit1 D]
set low_zero [new_net u_ahb_slave.id_low_zero]
set not_id [new_net u_ahb_slave.id_not_selected]
set id_load [new_net u_ahb_slave.id_load]
set id_next0 [new_net u_ahb_slave.id_next0]
set id_next1 [new_net u_ahb_slave.id_next1]
set nor_low [spare spare_07_nor2_0]
set nand_high [spare spare_07_nand2_0]
set nor_load [spare spare_07_nor2_1]
set xor0 [spare spare_07_xor2]
set mux1 [spare spare_07_mux2]
connect $nor_low A $address_low
connect $nor_low B $address_2
connect $nor_low Y $low_zero
connect $nand_high A $low_zero
connect $nand_high B $address_high
connect $nand_high Y $not_id
connect $nor_load A $not_id
connect $nor_load B $not_load
connect $nor_load Y $id_load
connect $xor0 A $next0
connect $xor0 B $id_load
connect $xor0 X $id_next0
connect $bit0 D $id_next0
connect $mux1 A0 $next1
connect $mux1 A1 $id_load
connect $mux1 S $id_load
connect $mux1 X $id_next1
connect $bit1 D $id_next1

# the plan: cells used, nets changed, and the routed nets beside them
set changed [lsort -unique $changed]

# A tie cell whose net lost every load takes one input of a free spare of its group from the group's other
# tie-low net, so that no tie cell is left without a connection.
foreach net $changed {
    if {[loads $net] > 0 || ![regexp {^(spare_\d+)_low_\d+$} [$net getName] -> group]} {
        continue
    }
    set moved ""
    foreach other [$block getNets] {
        if {$other eq $net || ![string match ${group}_low_* [$other getName]] || [loads $other] < 2} {
            continue
        }
        foreach iterm [$other getITerms] {
            if {[$iterm isInputSignal] && [lsearch -exact $used [$iterm getInst]] < 0} {
                set moved $iterm
                break
            }
        }
        if {$moved ne ""} {
            break
        }
    }
    if {$moved eq ""} {
        error "metal: no free spare input of $group to keep [$net getName] loaded"
    }
    puts "metal: [[$moved getInst] getName]/[[$moved getMTerm] getName] moves to [$net getName], which kept no load"
    connect [$moved getInst] [[$moved getMTerm] getName] $net
}
set changed [lsort -unique $changed]

foreach inst $used {
    lassign [place_of $inst] x y
    puts [format "metal: uses %-18s %-16s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set length 0
foreach net $changed {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [place_of [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set span 0
    if {[llength $xs] > 1} {
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
            - [tcl::mathfunc::min {*}$ys]}]
    }
    set length [expr {$length + $span}]
    puts [format "metal: changes %-34s %2d pins, half-perimeter %7.1f um" [plain [$net getName]] \
        [llength [$net getITerms]] [ord::dbu_to_microns $span]]
}
puts [format "metal: %d spare cells used, %d nets changed, %.0f um of half-perimeter" [llength $used] \
    [llength $changed] [ord::dbu_to_microns $length]]

# neighbours: routed nets with a pin within 9 um of a cell that gains or loses a connection, where release 1.2's
# router moved every net that it moved
set halo [ord::microns_to_dbu 9]
set boxes {}
foreach inst [dict keys $rewired] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] + $halo}]]
}
set neighbours 0
foreach net [$block getNets] {
    if {[lsearch -exact $changed $net] >= 0 || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    set near 0
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
                set near 1
                break
            }
        }
        if {$near} {
            break
        }
    }
    incr neighbours $near
}
puts "metal: $neighbours routed nets have a pin within 9 um of the [dict size $rewired] cells that gain or lose a connection"
if {[info exists ::env(METAL_PLAN)] && $::env(METAL_PLAN)} {
    exit
}

# the changed nets alone, globally and then in detail; fill and decap cells stay as they are
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas.rpt
check_placement

# the chains as the change leaves them
proc output_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "metal: [$master getName] has no output"
}

proc chain_length {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    while {1} {
        set next ""
        set frontier [list $net]
        while {[llength $frontier] > 0 && $next eq ""} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    return $flops
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next [pin_net $inst Q]
                } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [$inst getName] eq "scan_out_gate_$chain"} {
                    lappend frontier [pin_net $inst [output_pin [$inst getMaster]]]
                }
            }
        }
        if {$next eq "" || [incr flops] > 100000} {
            error "metal: scan chain $chain ends after $flops flops without reaching scan_out\[$chain\]"
        }
        set net $next
    }
}
for {set chain 0} {$chain < 8} {incr chain} {
    puts "scan chain $chain: [chain_length $chain] flops"
}

write_db $::env(RESULTS_DIR)/6_1_metal.odb
