# wire values of each corner, resistance and capacitance scaled alike by WIRE_FACTORS, maximum at the slow corner and
# minimum at the fast one; sign-off's extraction scales capacitance alone (12%).
# Long nets here carry slews near 1 ns, so their paths follow the extraction corner closely.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $channel] \n]
close $channel
set layers 0
foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        foreach {corner factor} $::env(WIRE_FACTORS) {
            set_layer_rc -layer $layer -corner $corner -resistance [expr {$resistance * $factor}] \
                -capacitance [expr {$capacitance * $factor}]
        }
        incr layers
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
        foreach {corner factor} $::env(WIRE_FACTORS) {
            set_wire_rc $kind -corner $corner -resistance [expr {$resistance * $factor}] \
                -capacitance [expr {$capacitance * $factor}]
        }
    }
}
if {$layers == 0} {
    error "corners.tcl: no layer values found in $::env(PLATFORM_DIR)/setRC.tcl"
}

# a copy of an extraction with every resistance and capacitance scaled
proc scale_spef {source target factor} {
    set input [open $source]
    set output [open $target w]
    set section ""
    set scaled 0
    while {[gets $input line] >= 0} {
        set head [string index $line 0]
        if {$head eq "*"} {
            set word [lindex [split $line] 0]
            if {$word in {*CAP *RES *CONN *END}} {
                set section $word
            } elseif {$word eq "*D_NET"} {
                set cut [string last " " $line]
                set line "[string range $line 0 $cut][expr {[string range $line $cut+1 end] * $factor}]"
                set section ""
            }
        } elseif {$section in {*CAP *RES} && [string is digit $head] && $head ne ""} {
            set cut [string last " " $line]
            set line "[string range $line 0 $cut][expr {[string range $line $cut+1 end] * $factor}]"
            incr scaled
        }
        puts $output $line
    }
    close $input
    close $output
    if {$scaled == 0} {
        error "corners.tcl: no resistance or capacitance found in $source"
    }
}
