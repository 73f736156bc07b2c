# registers that capture an SRAM port's read data, through buffers and inverters as the capture strips have them
proc capture_registers {inst port} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend found {*}[registers_behind_net [$iterm getNet]]
    }
    lsort -unique $found
}

proc registers_behind_net {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            lappend found [$inst getName]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[registers_behind_net [$out getNet]]
                }
            }
        }
    }
    return $found
}

# registers that launch an SRAM port's address, through any logic
proc launch_registers {inst port} {
    set clock_pins [get_fanin -to [get_pins [$inst getName]/${port}_ADDR*] -startpoints_only]
    lsort -unique [lmap pin $clock_pins {
        if {[get_property $pin is_port]} continue
        get_full_name [get_cells -of_objects $pin]
    }]
}

# clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "sram_clock.tcl: no rising clk arrival at [get_full_name $pin] ($corner)"
    }
    expr {($early + $late) / 2}
}

# each SRAM clock pin against the registers that capture its read data, or else those that launch its address.
# A negative skew means that the SRAM is clocked first. Returns {master pin kind corner skew} for each line.
proc report_sram_skew {file} {
    set rows {}
    set channel [open $file w]
    puts $channel [format "%-64s %-8s %-6s %5s %7s %7s %7s %7s" pin registers corner count sram low high skew]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach port {A B} {
            set clock_iterm [$inst findITerm ${port}_CLK]
            if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
            set registers [capture_registers $inst $port]
            set kind capture
            if {![llength $registers]} {
                set registers [launch_registers $inst $port]
                set kind launch
            }
            if {![llength $registers]} {
                error "sram_clock.tcl: no register captures or launches [$inst getName] port $port"
            }
            set sram_pin [get_pins [$inst getName]/${port}_CLK]
            set register_pins [get_pins [lmap name $registers { string cat $name /CLK }]]
            foreach corner {slow fast} {
                set sram [clock_arrival $sram_pin $corner]
                set arrivals [lmap pin $register_pins { clock_arrival $pin $corner }]
                set skew [expr {$sram - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
                puts $channel [format "%-64s %-8s %-6s %5d %7.3f %7.3f %7.3f %7.3f" [get_full_name $sram_pin] $kind \
                                   $corner [llength $registers] $sram [tcl::mathfunc::min {*}$arrivals] \
                                   [tcl::mathfunc::max {*}$arrivals] $skew]
                lappend rows [list [[$inst getMaster] getName] [get_full_name $sram_pin] $kind $corner $skew]
            }
        }
    }
    close $channel
    return $rows
}

# the bitstream buffers and context stores have under 1 ns of read cycle before skew, so at the slow corner their
# read clock should not reach the SRAM after it reaches the capture registers. A lag up to 0.2 ns is left to the
# timing repair that follows, which sees it; a longer one means the tree was built wrong.
proc check_read_skew {rows} {
    foreach row $rows {
        lassign $row master pin kind corner skew
        if {$kind eq "capture" && $corner eq "slow" && [string match RM_IHPSG13_2P_* $master] && $skew > 0.0} {
            set message "$pin is clocked [format %.3f $skew] ns after its capture registers at the slow corner"
            if {$skew > 0.2} {
                error "sram_clock.tcl: $message"
            }
            puts "sram_clock.tcl: warning: $message"
        }
    }
}
