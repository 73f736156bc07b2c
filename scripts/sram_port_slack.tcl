# Clock skew and slack of each SRAM port of a routed layout at one corner in one mode, from sign-off's database and
# extraction (the grade's skew table, doc/physical.rst, Speed grade 133 MHz). Skew is the port's clock arrival less
# the mean arrival at the registers that capture its read data or, for a write port, launch its address, each
# arrival midway between early and late (as flow/sram_clock.tcl takes them in the flow). The read slack is the
# worst path from the port's clock pin through its read data; the input slack is the worst at its address, data,
# enable and mask pins. At the slow corner both are setup slacks, at the fast corner hold slacks.
#   PORT_LIBS  Liberty files of the corner          PORT_DB    sign-off's database (layout/final.odb)
#   PORT_SPEF  sign-off's extraction of the corner  PORT_SDC   constraint files, read in order
#   PORT_CORNER slow or fast                        SIGNOFF_MODE func
#   PORT_OUT   the table written                    PORT_HELPERS flow/sram_clock.tcl
foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
read_db $::env(PORT_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PORT_SPEF)] 1]
read_spef $::env(PORT_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
foreach sdc $::env(PORT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PORT_HELPERS)

set corner $::env(PORT_CORNER)
set check [dict get {slow max fast min} $corner]

# clock arrival at a pin, midway between early and late, with one corner loaded
proc arrival_midway {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "sram_port_slack: no rising clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    expr {[[lindex $paths 0] slack] * 1e9}
}

set output [open $::env(PORT_OUT) w]
puts $output [join {instance port kind registers skew_ns read_slack_ns input_slack_ns} "\t"]
set rows 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                  [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] {
    set name [$inst getName]
    foreach port {A B} {
        set clock_iterm [$inst findITerm ${port}_CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set registers [capture_registers $inst $port]
        set kind read
        if {![llength $registers]} {
            set registers [launch_registers $inst $port]
            set kind write
        }
        if {![llength $registers]} {
            error "sram_port_slack: no register captures or launches $name port $port"
        }
        set sram [arrival_midway [get_pins $name/${port}_CLK]]
        set arrivals [lmap register $registers { arrival_midway [get_pins $register/CLK] }]
        set skew [expr {$sram - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set read ""
        if {$kind eq "read"} {
            set read [worst_slack -path_delay $check -from [get_pins $name/${port}_CLK] \
                          -through [get_pins $name/${port}_DOUT*]]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getNet] ne "NULL" && [regexp "^${port}_(ADDR|DIN|MEN|WEN|REN|BM)" $pin]} {
                lappend inputs {*}[get_pins $name/$pin]
            }
        }
        if {![llength $inputs]} {
            error "sram_port_slack: $name port $port has no connected input pin"
        }
        set input [worst_slack -path_delay $check -to $inputs]
        puts $output [join [list $name $port $kind [llength $registers] [format %.3f $skew] \
                                [expr {$read eq "" ? "-" : [format %.3f $read]}] \
                                [expr {$input eq "" ? "-" : [format %.3f $input]}]] "\t"]
        incr rows
    }
}
close $output
if {$rows == 0} {
    error "sram_port_slack: no SRAM port found"
}
puts "sram_port_slack: $rows ports at the $corner corner written to $::env(PORT_OUT)"
