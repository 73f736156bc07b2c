# setup and hold at each corner, the worst paths and the electrical limits, into REPORTS_DIR/STAGE_timing.rpt
proc report_stage_timing {stage} {
    set file $::env(REPORTS_DIR)/${stage}_timing.rpt
    set channel [open $file w]
    foreach corner {slow fast} {
        foreach side {max min} {
            with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -group_path_count 1 \
                                              -format end -digits 3]
            puts $channel "$corner $side\n$text"
        }
    }
    close $channel
    report_tns -digits 3 >> $file
    report_wns -digits 3 >> $file
    report_tns -min -digits 3 >> $file
    report_worst_slack -max -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $file
    report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 3 >> $file

    set summary {}
    foreach corner {slow fast} {
        foreach side {max min} {
            lappend summary "$corner $side [format %.3f [worst_slack_at $corner $side]]"
        }
    }
    puts "timing at $stage: [join $summary {, }]"
}

# worst slack of one corner, from the end report
proc worst_slack_at {corner side} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -group_path_count 1 \
                                      -format slack_only -digits 4]
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+)$} [string trim $line] -> value]} {
            if {$worst eq "" || $value < $worst} {
                set worst $value
            }
        }
    }
    if {$worst eq ""} {
        error "report.tcl: no slack found for $corner $side"
    }
    return $worst
}

# a port's buffer tree: every net in it within the fanout limit of 8, and at least one buffer
proc check_buffer_tree {port} {
    set buffers 0
    set sinks 0
    set widest 0
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                incr buffers
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts "$port tree: $buffers buffers, $sinks sinks, widest fanout $widest"
    if {$buffers == 0 || $widest > 8} {
        error "report.tcl: $port has lost its buffer tree ($buffers buffers, widest fanout $widest)"
    }
}
