set corner $::env(VIEW_CORNER)
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_def $::env(VIEW_DEF)

# The writer sets the port delays aside, and the measurements below set their own, so the SDC is read without them.
set channel [open $::env(VIEW_SDC)]
set kept {}
set loads {}
foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay\M} $line]} {
        if {[string index $line end] eq "\\"} {
            error "views.tcl: continued port delay in $::env(VIEW_SDC)"
        }
        continue
    }
    if {[regexp {^set_load\M} $line]} {
        if {![regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^ ]+)\}\]$} $line -> load port]} {
            error "views.tcl: unparsed load in $::env(VIEW_SDC): $line"
        }
        dict set loads $port $load
    }
    lappend kept $line
}
close $channel
set sdc $::env(VIEWS_WORK)/model_${corner}_no_port_delays.sdc
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $sdc
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# the model holds the tree's own latency and no source latency
set_clock_latency -source 0 [all_clocks]
set raw $::env(VIEWS_WORK)/cabac_top_${corner}_raw.lib
write_timing_model -library_name cabac_top_$corner $raw

# The writer takes the port loads off while it runs and puts them back after, and a load put back behind the
# parasitics is timed as if it were not there until these are read again.
read_spef $::env(VIEW_SPEF)

# The writer puts the constraints' derates aside and keeps only the latest arrival at each clocked output.
# Its setup and hold values are therefore measured again below with the derates on, and each clocked output
# gets a second, earlier table. Clock-to-output and the clock tree paths stay nominal, as the chip derates them.
proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# read the raw model into a list of lines with the pin, arc and table that each belongs to
set channel [open $raw]
set lines [split [read -nonewline $channel] \n]
close $channel
set pin ""
set related ""
set type ""
set table ""
set arcs {}
set places {}
set capacitances {}
set tables {}
foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type ""
    } elseif {[regexp {^    bus\(} $line]} {
        set pin ""
    } elseif {[regexp {^      capacitance : ([0-9.]+);} $line -> capacitance]} {
        dict set capacitances $pin $capacitance
    } elseif {[regexp {^      timing\(\)} $line]} {
        set related ""
        set type ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
        if {$type ni {setup_rising hold_rising rising_edge combinational min_clock_tree_path max_clock_tree_path}} {
            fail "views: $pin has a $type arc, which this script does not measure"
        }
        if {$related ne ""} {
            dict set arcs [list $pin $related $type] 1
        }
    } elseif {[regexp {^        (\w+)\(} $line -> table]} {
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}
              && [regexp {^\s*(index_1|values)\("([^"]+)"\)} $line -> field numbers]} {
        dict set tables [list $pin $related $table] $field [split [string map {" " ""} $numbers] ,]
    }
    lappend places [list $pin $related $type $table]
    if {$line eq "      \}"} {
        set type ""
    }
}

# setup and hold of each input as the writer defines them: data less clock latency plus the register's margin
proc check_value {port clock type input_rf} {
    set_input_delay 0 -clock $clock [get_ports $port]
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    set worst ""
    foreach path_end [find_timing_paths -${input_rf}_from [get_ports $port] -rise_to [get_clocks $clock] \
                          -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} continue
        set data [ns [$path_end data_arrival_time]]
        set latency [ns [$path_end target_clk_delay]]
        set margin [ns [$path_end margin]]
        set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    unset_input_delay -clock $clock [get_ports $port]
    return $worst
}

proc check_values {arcs} {
    set values {}
    dict for {arc dummy} $arcs {
        lassign $arc port clock type
        if {$type ni {setup_rising hold_rising}} continue
        foreach input_rf {rise fall} {
            dict set values [list $port $clock $type $input_rf] [check_value $port $clock $type $input_rf]
        }
    }
    return $values
}

set derated [check_values $arcs]

# the same measurement without the derates must give the writer's own values
unset_timing_derate
set nominal [check_values $arcs]
set compared 0
foreach line $lines place $places {
    lassign $place port clock type table
    if {$type ni {setup_rising hold_rising} || ![regexp {^\s*values\("([-0-9.]+)"\)} $line -> written]} continue
    set input_rf [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
    set value [dict get $nominal [list $port $clock $type $input_rf]]
    if {$value eq "" || abs($value - $written) > 0.0005} {
        fail "views: $type of $port at $clock ($input_rf) measured [format %.5f $value] ns, the writer gave $written ns"
    }
    incr compared
}
puts "views: $compared setup and hold values measured as the writer measures them"

# The writer tabulates clock-to-output from the driver's own table at lumped loads, not from the routed wire with
# the load at its far end. Each table is therefore moved to the flat arrival at the constraints' load, the latest
# for the writer's table and the earliest for its copy. The reader adds the pin's capacitance to that load.
proc table_value {axis values x} {
    set last [expr {[llength $axis] - 1}]
    set low 0
    while {$low < $last - 1 && $x > [lindex $axis [expr {$low + 1}]]} {
        incr low
    }
    set x0 [lindex $axis $low]
    set x1 [lindex $axis [expr {$low + 1}]]
    set y0 [lindex $values $low]
    set y1 [lindex $values [expr {$low + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc output_arrival {port clock output_rf side} {
    set_output_delay 0 -clock $clock [get_ports $port]
    set path_end [lindex [find_timing_paths -rise_from [get_clocks $clock] -${output_rf}_to [get_ports $port] \
                              -path_delay $side] 0]
    set arrival ""
    if {$path_end ne "" && ![$path_end is_unconstrained]} {
        set arrival [ns [$path_end data_arrival_time]]
    }
    unset_output_delay -clock $clock [get_ports $port]
    return $arrival
}

set shifts {}
set moves {}
dict for {arc dummy} $arcs {
    lassign $arc port clock type
    if {$type ne "rising_edge"} continue
    if {![dict exists $loads $port] || ![dict exists $capacitances $port]} {
        fail "views: no load or no pin capacitance for $port"
    }
    set load [expr {[dict get $loads $port] + [dict get $capacitances $port]}]
    foreach output_rf {rise fall} {
        set latest [output_arrival $port $clock $output_rf max]
        set earliest [output_arrival $port $clock $output_rf min]
        if {$latest eq "" || $earliest eq ""} {
            fail "views: no path from $clock to $port ($output_rf)"
        }
        set table [dict get $tables [list $port $clock cell_$output_rf]]
        set written [table_value [dict get $table index_1] [dict get $table values] $load]
        dict set shifts [list $port $clock $output_rf late] [expr {$latest - $written}]
        dict set shifts [list $port $clock $output_rf early] [expr {$earliest - $written}]
        lappend moves [list [expr {($latest - $written) * 1000}] $port $output_rf]
    }
}
foreach move [lrange [lsort -real -index 0 -decreasing [lmap move $moves {
    list [expr {abs([lindex $move 0])}] {*}$move}]] 0 4] {
    puts [format "views: %-16s %-4s clock-to-output table moved by %+.1f ps" [lindex $move 2] [lindex $move 3] \
              [lindex $move 1]]
}

# the model: derated setup and hold, and an earlier copy of each clocked output arc
set output {}
set copy {}
set copying 0
set copies 0
set replaced 0
foreach line $lines place $places {
    lassign $place port clock type table
    if {$type in {setup_rising hold_rising} && [regexp {^(\s*values\(")[-0-9.]+("\);)$} $line -> head tail]} {
        set input_rf [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
        set line $head[format %.5f [dict get $derated [list $port $clock $type $input_rf]]]$tail
        incr replaced
    }
    if {$type eq "rising_edge" && $table in {cell_rise cell_fall}
        && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
        set late [dict get $shifts [list $port $clock [string range $table 5 end] late]]
        set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $late}]}] ,]$tail
    }
    lappend output $line
    if {$type ne "rising_edge"} continue

    # The earlier copy goes in behind the arc under a condition that always holds, as a second arc between the
    # same pins. A timer takes the earlier of the two for hold and the later for setup.
    if {!$copying} {
        set copying 1
        set copy [list "      timing() \{" "        related_pin : \"$clock\";" "        sdf_cond : \"1'b1\";"]
    }
    if {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
        set early [dict get $shifts [list $port $clock [string range $table 5 end] early]]
        set late [dict get $shifts [list $port $clock [string range $table 5 end] late]]
        set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value - $late + $early}]}] ,]$tail
    }
    lappend copy $line
    if {$line eq "      \}"} {
        lappend output {*}$copy
        set copying 0
        incr copies
    }
}
if {$replaced != $compared} {
    fail "views: $replaced setup and hold values replaced, $compared measured"
}

set channel [open $::env(VIEWS_DIR)/cabac_top_$corner.lib w]
puts $channel [join $output \n]
close $channel
puts "views: $replaced setup and hold values derated, $copies clock-to-output arcs with an earlier copy"
