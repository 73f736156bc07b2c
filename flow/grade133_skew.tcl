# Designed clock skew of the SRAM ports of the 133 MHz grade (doc/physical.rst, Speed grade 133 MHz: clock skew per
# SRAM port), set on the built tree ahead of its timing repair, which then sees it. Sourced by flow/cts.tcl, after
# flow/sram_clock.tcl, with the constraints read and the clocks propagated.
#
# Each row names the SRAM instances, the port and the range of skew at the slow corner, in ns, of the port's clock
# pin against the mean clock arrival of the registers that capture its read data or, for a write port, launch its
# address (report_sram_skew). A port clocked earlier than the range gets buffers in front of its clock pin, one
# at a time, until it is inside; a port clocked later moves up the tree, to the input net of the buffer that
# drives it, before any buffer is added. A port without a row keeps the tree's arrival.
#
#   line buffers, both sides of the one port: no earlier than their capture registers, so that the write
#       data, enables and address from the sequencer's decode stage lose nothing to the tree. Clocked 0.2 to
#       0.5 ns late, their inputs needed hold buffers, and one on the address behind a long wire cost 1.6 ns
#       of setup at global route (runs/grade133.rst, Attempt 2).
#   context stores and bitstream buffers, port A (write): no earlier than the registers that launch it, apart
#       from the read port B
#   bitstream buffers and context stores, port B (read): early, since the 6.58 and 6.38 ns accesses leave
#       almost nothing at 7.5 ns; the read address comes from the thread's read pointer or the issue stage,
#       which have the room
set ::macro_skews {
    {*u_line_buffer.u_macro A -0.05 0.05}
    {*u_store.u_sram.u_macro A -0.05 0.05}
    {*u_buffer.u_sram.u_macro A -0.05 0.05}
    {*u_buffer.u_sram.u_macro B -1.00 -0.45}
    {*u_store.u_sram.u_macro B -1.00 -0.20}
}
set ::skew_buffer sg13g2_buf_2

proc port_registers {inst port} {
    set registers [capture_registers $inst $port]
    if {![llength $registers]} {
        set registers [launch_registers $inst $port]
    }
    if {![llength $registers]} {
        error "grade133_skew.tcl: no register captures or launches [$inst getName] port $port"
    }
    return $registers
}

proc port_skew {inst port registers} {
    set sram [clock_arrival [get_pins [$inst getName]/${port}_CLK] slow]
    set arrivals [lmap name $registers { clock_arrival [get_pins $name/CLK] slow }]
    expr {$sram - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set block [ord::get_db_block]
set added 0
set moved 0
foreach row $::macro_skews {
    lassign $row pattern port low high
    set matched 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        incr matched
        set name [$inst getName]
        set registers [port_registers $inst $port]
        set iterm [$inst findITerm ${port}_CLK]
        set start [port_skew $inst $port $registers]
        set skew $start
        # later than the range: one level up the tree at a time
        set hops 0
        while {$skew > $high && $hops < 5} {
            set driver [net_driver [$iterm getNet]]
            if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
            set parent [[[$driver getInst] findITerm A] getNet]
            $iterm disconnect
            $iterm connect $parent
            estimate_parasitics -placement
            set skew [port_skew $inst $port $registers]
            incr hops
            incr moved
        }
        # earlier than the range: buffers in front of the pin, beside it
        set buffers 0
        set box [$inst getBBox]
        set pin_box [$iterm getBBox]
        while {$skew < $low && $buffers < 12} {
            set suffix "skew_[regsub -all {[^A-Za-z0-9]} $name _]_${port}_$buffers"
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::skew_buffer \
                -load_pins [get_pins $name/${port}_CLK] -buffer_name $suffix -net_name net_$suffix]]
            # the pins lie on the bottom edge of R0 and the top edge of MX; the buffer goes just outside that edge
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            if {[$inst getOrient] eq "MX"} {
                set y [expr {[$box yMax] + [ord::microns_to_dbu 5.0]}]
            } else {
                set y [expr {[$box yMin] - [ord::microns_to_dbu 9.0]}]
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            estimate_parasitics -placement
            set skew [port_skew $inst $port $registers]
            incr buffers
            incr added
        }
        puts [format "skew: %-62s %s range %+.2f to %+.2f, tree %+.3f, now %+.3f ns (%d up, %d buffers)" \
                  $name $port $low $high $start $skew $hops $buffers]
        if {$skew < $low || $skew > $high} {
            puts "skew: warning: $name port $port stays outside its range"
        }
    }
    if {!$matched} {
        error "grade133_skew.tcl: no SRAM matches $pattern"
    }
}
# Registers clocked late by design: buffers in front of their clock pins, one per leaf net and step, until their
# mean arrival is later by the row's amount. The context step of candidate_ctx runs 6.3 ns of logic from the
# read-stage registers, with no wire to gain (runs/grade133.rst, Attempt 5); what it feeds in the select stage
# is a multiplexer into the thread's ctx_q.
set ::register_skews {
    {u_sequencer.candidate_ctx* 0.30}
}

proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { clock_arrival $pin slow }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

foreach row $::register_skews {
    lassign $row pattern delay
    set pins {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || [$inst findITerm CLK] eq "NULL"} continue
        lappend pins [get_pins $name/CLK]
    }
    if {![llength $pins]} {
        error "grade133_skew.tcl: no register matches $pattern"
    }
    set start [mean_arrival $pins]
    set now $start
    set steps 0
    while {$now < $start + $delay && $steps < 4} {
        set nets {}
        foreach pin $pins {
            dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
        }
        set index 0
        dict for {net loads} $nets {
            set suffix "skew_[regsub -all {[^A-Za-z0-9]} $pattern _]_${steps}_[incr index]"
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::skew_buffer -load_pins $loads \
                -buffer_name $suffix -net_name net_$suffix]]
            set first [sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]]
            set location [$first getLocation]
            $buffer setLocation [lindex $location 0] [lindex $location 1]
            $buffer setPlacementStatus PLACED
            incr added
        }
        estimate_parasitics -placement
        set now [mean_arrival $pins]
        incr steps
    }
    puts [format "skew: %-40s %d registers, mean arrival %+.3f ns later (%d steps)" $pattern [llength $pins] \
              [expr {$now - $start}] $steps]
}

# the new buffers are legalised with the repair's cells
detailed_placement
estimate_parasitics -placement
puts "skew: $added buffers added, $moved clock pins moved up the tree"
