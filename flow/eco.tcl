# Release 1.1 of the tapeout outline: a write of COMMAND with a value other than 1 (start) or 2 (abort) is answered
# with ERROR and reaches no thread (eco/rtl.patch). The routed database of the outline revision takes the change as
# new gates and two new registers, each named as in the patched RTL:
#
#   fabric half, as the crossing holds an access (fabric_start):
#     undefined      = fabric_write & fabric_addr[15:8] == 0x02 & fabric_addr[4:0] == 0x0C
#                      & ~(fabric_wdata[31:2] == 0 & (fabric_wdata[1] ^ fabric_wdata[0]))
#     hold_undefined <= undefined
#     hold_wdata[1:0] <= fabric_wdata[1:0] & ~undefined
#   core half, as it takes the access (core_start):
#     undefined      <= hold_undefined
#   register block, in the first cycle of a request that is not a table access:
#     response_error <= ... | undefined
#
# With its low bits held as 0 the release 1.0 decode sees a write of 0, which starts and aborts nothing. The compare
# sits in the fabric half, where the AHB data has time to spare; the core decodes a command in the cycle after it
# takes the access, and a compare there put 2.5 ns on the thread start paths (run record "ECO of release 1.1").
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_ROUTE_TCL)
eco_open

set block [ord::get_db_block]
set db [ord::get_db]

# registers by name; synthesis keeps each register's name, with a suffix for its kind after the '$', and the
# database may escape the brackets of a bit (a reset tie cell may carry the register's name too)
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0 && [$inst findITerm Q] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc register_output {name} {
    return [pin_net [register $name] Q]
}

# an input port's signal behind its input buffer
proc port_signal {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        error "eco: port $name drives [llength $loads] pins"
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "eco: port $name does not drive an input buffer"
    }
    return [pin_net $buffer X]
}

proc output_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "eco: [$master getName] has no output"
}

proc middle {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                 [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# a new gate, its inputs on existing nets and its output on a new net, put at the middle of the cells that drive it
proc gate {name master inputs} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell eco_${name}_gate]
    if {$inst eq "NULL"} {
        error "eco: eco_${name}_gate exists already"
    }
    set drivers {}
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend drivers [$driver getInst]
        }
    }
    set output [odb::dbNet_create $::block eco_$name]
    [$inst findITerm [output_pin $cell]] connect $output
    $inst setLocation {*}[middle $drivers]
    $inst setPlacementStatus PLACED
    return $output
}

# the register of a pattern nearest to a place that meets a condition
proc nearest_register {pattern place condition} {
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]] || [$inst findITerm Q] eq "NULL"
            || ![$condition $inst]} {
            continue
        }
        lassign [middle [list $inst]] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no register of $pattern qualifies"
    }
    return $best
}

proc scan_loads {inst} {
    set loads {}
    foreach iterm [[pin_net $inst Q] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc drives_one_scan_input {inst} {
    return [expr {[llength [scan_loads $inst]] == 1}]
}

# the tree builder names each leaf after its root (clknet_leaf_N_ROOT); a leaf of the wanted root with room under
# the kit's fanout limit of 8, which holds on clock leaves too
proc leaf_root {inst} {
    return [regsub {^clknet_leaf_[0-9]+_} [[pin_net $inst CLK] getName] {}]
}

proc leaf_has_room {inst} {
    return [expr {[leaf_root $inst] eq $::wanted_root && [llength [[pin_net $inst CLK] getITerms]] <= 8}]
}

# A new scan flop of the patched RTL, without reset like its neighbours. It joins a chain after the nearest register
# of the scan pattern whose output drives one scan input directly, takes that register's reset tie and scan enable,
# and the chain's next scan input takes its output. Its clock is the leaf of the nearest register of the clock
# pattern on a leaf of the same root that has room.
proc scan_register {name near scan_pattern clock_pattern} {
    set place [middle [list [register $near]]]
    set previous [nearest_register $scan_pattern $place drives_one_scan_input]
    set ::wanted_root [leaf_root $previous]
    set clocked [nearest_register $clock_pattern $place leaf_has_room]
    set next [lindex [scan_loads $previous] 0]
    set cell [$::db findMaster [[$previous getMaster] getName]]
    set inst [odb::dbInst_create $::block $cell "$name\$_DFFE_PP_"]
    set output [odb::dbNet_create $::block $name]
    $next disconnect
    $next connect $output
    [$inst findITerm SCD] connect [pin_net $previous Q]
    foreach pin {RESET_B SCE} {
        [$inst findITerm $pin] connect [pin_net $previous $pin]
    }
    [$inst findITerm CLK] connect [pin_net $clocked CLK]
    [$inst findITerm Q] connect $output
    $inst setLocation {*}[middle [list $previous]]
    $inst setPlacementStatus PLACED
    puts "eco: $name joins the scan chain after [$previous getName], before [[$next getInst] getName],\
        on the clock leaf [[pin_net $clocked CLK] getName]"
    return $inst
}

# an inserted gate between a register's input and what drove it, as the gate's last input
proc register_input {inst gate_name master inputs} {
    set pin [$inst findITerm D]
    set net [$pin getNet]
    $pin disconnect
    set output [gate $gate_name $master [concat $inputs [list $net]]]
    $pin connect $output
}

# a new register's input, which takes a value when the select is high and holds otherwise
proc register_enable {inst gate_name select value} {
    set output [gate $gate_name sg13g2_mux2_1 [list A0 [pin_net $inst Q] A1 $value S $select]]
    [$inst findITerm D] connect $output
}

# fabric half: the access that the crossing holds
for {set bit 0} {$bit < 16} {incr bit} {
    set address($bit) [register_output "u_ahb_slave.fabric_addr\[$bit\]"]
}
for {set bit 0} {$bit < 32} {incr bit} {
    set data($bit) [port_signal "ahb_hwdata\[$bit\]"]
}
set write [register_output u_ahb_slave.fabric_write]

# data bits 31:2 all zero
set zero_words {}
for {set group 0} {$group < 7} {incr group} {
    set low [expr {2 + 4 * $group}]
    lappend zero_words [gate data_zero_$group sg13g2_nor4_1 [list A $data($low) B $data([expr {$low + 1}]) \
        C $data([expr {$low + 2}]) D $data([expr {$low + 3}])]]
}
lappend zero_words [gate data_zero_7 sg13g2_nor2_1 [list A $data(30) B $data(31)]]
set upper_zero_low [gate data_zero_low sg13g2_and4_1 [list A [lindex $zero_words 0] B [lindex $zero_words 1] \
    C [lindex $zero_words 2] D [lindex $zero_words 3]]]
set upper_zero_high [gate data_zero_high sg13g2_and4_1 [list A [lindex $zero_words 4] B [lindex $zero_words 5] \
    C [lindex $zero_words 6] D [lindex $zero_words 7]]]

# exactly one of bits 1:0 set
set one_low_bit [gate data_one_low_bit sg13g2_xor2_1 [list A $data(0) B $data(1)]]
set defined [gate data_defined sg13g2_and3_1 [list A $upper_zero_low B $upper_zero_high C $one_low_bit]]

# a write to COMMAND of any thread: address 0x02?C, bits 7:5 free
set address_zero_high [gate address_zero_high sg13g2_nor4_1 [list A $address(15) B $address(14) \
    C $address(13) D $address(12)]]
set address_zero_low [gate address_zero_low sg13g2_nor4_1 [list A $address(11) B $address(10) \
    C $address(8) D $address(4)]]
set address_zero_byte [gate address_zero_byte sg13g2_nor2_1 [list A $address(1) B $address(0)]]
set address_ones [gate address_ones sg13g2_and4_1 [list A $address(9) B $address(3) C $address(2) D $write]]
set command_write [gate command_write sg13g2_and4_1 [list A $address_zero_high B $address_zero_low \
    C $address_zero_byte D $address_ones]]

# Y = command_write & ~defined
set undefined [gate fabric_undefined sg13g2_nor2b_1 [list A $defined B_N $command_write]]

# fabric_start = fabric_req & link_up & ~request & ~ack_seen, with fabric_req = core_wait & ~issued & fabric_ready
# and link_up = linked & armed_seen
set start_ones [gate fabric_start_ones sg13g2_and4_1 [list A [register_output u_ahb_slave.core_wait] \
    B [register_output u_crossing.fabric_ready] C [register_output u_crossing.linked] \
    D [register_output u_crossing.u_armed_sync.stage2]]]
set start_zeros [gate fabric_start_zeros sg13g2_nor3_1 [list A [register_output u_ahb_slave.issued] \
    B [register_output u_crossing.request] C [register_output u_crossing.u_ack_sync.stage2]]]
set fabric_start [gate fabric_start sg13g2_and2_1 [list A $start_ones B $start_zeros]]

# the held flag, and the low data bits held as 0 with it
set hold_undefined [scan_register u_crossing.hold_undefined u_crossing.hold_write u_crossing.hold_* u_*]
register_enable $hold_undefined hold_undefined_next $fabric_start $undefined
set keep_data [gate hold_keep_data sg13g2_nand2_1 [list A $fabric_start B $undefined]]
foreach bit {0 1} {
    register_input [register "u_crossing.hold_wdata\[$bit\]"] hold_wdata_next_$bit sg13g2_and2_1 \
        [list A $keep_data B]
}

# core half: the flag taken with the access, at core_start = armed & request_seen & ~busy & ~ack
set start_idle [gate core_start_idle sg13g2_nor2_1 [list A [register_output u_crossing.busy] \
    B [register_output u_crossing.ack]]]
set core_start [gate core_start sg13g2_and3_1 [list A [register_output u_crossing.armed] \
    B [register_output u_crossing.u_request_sync.stage2] C $start_idle]]
set core_undefined [scan_register u_crossing.undefined u_crossing.write u_crossing.wdata* u_*]
register_enable $core_undefined undefined_next $core_start [pin_net $hold_undefined Q]

# register block: the flag sets the error of the response that the first cycle of a request that is not a table
# access loads, with request_new = request & ~request_taken and hit_table = addr[1:0] == 0 & addr[15:12] == 1
for {set bit 0} {$bit < 16} {incr bit} {
    set core_address($bit) [register_output "u_crossing.addr\[$bit\]"]
}
set table_zeros [gate table_zeros sg13g2_nor4_1 [list A $core_address(15) B $core_address(14) \
    C $core_address(13) D $core_address(1)]]
set table_one [gate table_one sg13g2_nor2b_1 [list A $core_address(0) B_N $core_address(12)]]
set hit_table [gate hit_table sg13g2_and2_1 [list A $table_zeros B $table_one]]
set request_undefined [gate request_undefined sg13g2_nor2b_1 [list A $hit_table B_N [pin_net $core_undefined Q]]]
set request_new [gate request_new sg13g2_nor2b_1 [list A [register_output u_core_regs.request_taken] \
    B_N [register_output u_crossing.req_valid]]]
register_input [register u_core_regs.response_error] response_error_next sg13g2_a21o_1 \
    [list A1 $request_new A2 $request_undefined B1]

# placed, routed and filled
lassign [eco_close eco_route] added touched
puts "eco: [llength $added] cells added, [llength $touched] nets with new or moved pins"
foreach inst $added {
    set box [$inst getBBox]
    puts [format "eco: %-36s %-16s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# the chains as the ECO leaves them, from each scan input through buffers, inverter pairs and scan flops to the
# chain's output gate (flow/scan_stitch.tcl) and its scan output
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
            error "eco: scan chain $chain ends after $flops flops without reaching scan_out\[$chain\]"
        }
        set net $next
    }
}
for {set chain 0} {$chain < 8} {incr chain} {
    puts "scan chain $chain: [chain_length $chain] flops"
}

write_db $::env(RESULTS_DIR)/6_1_eco.odb
