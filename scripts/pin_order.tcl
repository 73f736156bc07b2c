# inputs (environment): PIN_DEF, PIN_LEFS, PIN_NETLIST (the layout's Verilog netlist), PIN_TOP, PIN_TABLE (output)

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}
proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

foreach name {PIN_DEF PIN_NETLIST} {
    if {![file readable $::env($name)]} {
        puts "FAIL $name: cannot read $::env($name)"
        exit 1
    }
}
foreach lef $::env(PIN_LEFS) {
    read_lef $lef
}
read_def $::env(PIN_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# ports of the top module, bus bits expanded
set expected {}
set channel [open $::env(PIN_NETLIST)]
set inside 0
while {[gets $channel line] >= 0} {
    if {[regexp "^\\s*module\\s+$::env(PIN_TOP)\\M" $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*endmodule} $line]} {
        break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\M(.*)$} $line -> direction rest]} {
        if {[regexp {^\s*\[(\d+):(\d+)\]\s*([^\s;]+)\s*;\s*$} $rest -> high low name]} {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set expected "$name\[$bit\]" $direction
            }
        } elseif {[regexp {^\s*([^\s;\[]+)\s*;\s*$} $rest -> name]} {
            dict set expected $name $direction
        } else {
            fail "unparsed port declaration in $::env(PIN_NETLIST): [string trim $line]"
        }
    }
}
close $channel
if {![dict size $expected]} {
    puts "FAIL no ports of $::env(PIN_TOP) found in $::env(PIN_NETLIST)"
    exit 1
}

# each signal port: one placed shape that touches exactly one edge of the die
set rows {}
set seen {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set seen $name 1
    if {![dict exists $expected $name]} {
        fail "pin $name of the DEF is no port of the netlist"
        continue
    }
    set direction [string tolower [$bterm getIoType]]
    if {$direction ne [dict get $expected $name]} {
        fail "pin $name is $direction in the DEF and [dict get $expected $name] in the netlist"
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
            fail "pin $name is not placed ([$bpin getPlacementStatus])"
        }
        foreach box [$bpin getBoxes] {
            lappend shapes $box
        }
    }
    if {[llength $shapes] != 1} {
        fail "pin $name has [llength $shapes] shapes, not one"
        continue
    }
    set box [lindex $shapes 0]
    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[llength $edges] != 1} {
        fail "pin $name lies on [expr {[llength $edges] ? [join $edges { and }] : {no}}] edge of the die"
        continue
    }
    set edge [lindex $edges 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend rows [list $name $edge $along [[$box getTechLayer] getName] $x $y]
}
foreach name [dict keys $expected] {
    if {![dict exists $seen $name]} {
        fail "port $name of the netlist has no pin in the DEF"
    }
}

# order along each edge, west and east upward, south and north left to right; two pins at one place are a fault
set table {}
foreach edge {west south east north} {
    set on_edge [lsort -integer -index 2 [lsearch -all -inline -index 1 $rows $edge]]
    set position 0
    set previous ""
    foreach row $on_edge {
        lassign $row name edge along layer x y
        if {$along eq $previous} {
            fail "pin $name shares its place on the $edge edge with another pin"
        }
        set previous $along
        incr position
        lappend table [join [list $name $edge $position $layer [um $x] [um $y]] ,]
    }
    puts "pins: [llength $on_edge] on the $edge edge"
}

if {$failures} {
    puts "pin order: FAIL ($failures)"
    exit 1
}
set channel [open $::env(PIN_TABLE) w]
puts $channel "port,edge,position,layer,x_um,y_um"
puts $channel [join $table \n]
close $channel
puts "pin order: [llength $table] ports written to $::env(PIN_TABLE)"
exit 0
