# For every control register of a layout, the distance to the nearest spare of each kind, against the bound
foreach lef $::env(SPARE_LEFS) {
    read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set bound $::env(SPARE_BOUND_UM)

proc center {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# free spares by kind, from their names (spare_NN_KIND or spare_NN_KIND_N); one with an input off the tie nets
# is in use
set kinds {}
set used 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_\d+_([a-z0-9]+?)(_\d+)?$} $name -> kind] || [string match tie* $kind]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_* [$net getName]]} {
            set free 0
        }
    }
    if {$free} {
        dict lappend kinds $kind [center $inst]
    } else {
        incr used
    }
}
puts "spare distance: $used spares in use, not counted"
set expected {nand2 nor2 a21oi xor2 mux2 inv buf flop}
foreach kind $expected {
    if {![dict exists $kinds $kind]} {
        puts "FAIL: no spare of kind $kind"
        exit 1
    }
}

# the control registers of each unit
set units {}
foreach inst [$block getInsts] {
    if {[$inst findITerm Q] eq "NULL" || [$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::env(SPARE_CONTROL_PATTERNS) {
        if {[string match $pattern $name]} {
            dict lappend units [lindex [split $pattern .] 0] [list $name [center $inst]]
            break
        }
    }
}
if {[dict size $units] == 0} {
    puts "FAIL: no control registers"
    exit 1
}

set failures 0
set registers 0
dict for {unit members} $units {
    foreach kind $expected {
        set worst 0
        set worst_name ""
        foreach member $members {
            lassign $member name place
            lassign $place x y
            set nearest ""
            foreach spare [dict get $kinds $kind] {
                lassign $spare sx sy
                set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_name $name
            }
            if {$nearest > $bound} {
                puts [format "spare distance: beyond %s %s %.1f um" $name $kind $nearest]
                incr failures
            }
        }
        puts [format "spare distance: %-14s %5d registers  %-6s worst %6.1f um  %s" $unit [llength $members] $kind \
            $worst $worst_name]
    }
    incr registers [llength $members]
}
if {$failures > 0} {
    puts "spare distance: FAIL, $failures register and kind pairs beyond $bound um"
    exit 1
}
puts "spare distance: PASS, $registers control registers within $bound um of a spare of each of [llength $expected] kinds"
