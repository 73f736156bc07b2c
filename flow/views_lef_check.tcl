# inputs (environment): LEF_CHECK_LEFS (technology, cells and macros), LEF_CHECK_DEF (the final layout),
# LEF_CHECK_ABSTRACT (the LEF under test), LEF_CHECK_KEEPOUT (um)

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}
proc pass {message} {
    puts "pass $message"
}
proc box_text {box} {
    return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach file [concat $::env(LEF_CHECK_LEFS) $::env(LEF_CHECK_DEF) $::env(LEF_CHECK_ABSTRACT)] {
    if {![file readable $file]} {
        puts "FAIL cannot read $file"
        exit 1
    }
}
foreach lef $::env(LEF_CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(LEF_CHECK_DEF)
read_lef -library $::env(LEF_CHECK_ABSTRACT)
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout [ord::microns_to_dbu $::env(LEF_CHECK_KEEPOUT)]
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
    puts "FAIL the abstract has no macro [$block getName]"
    exit 1
}

# outline
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "macro size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
}

# pins: the layout's ports, with the layout's shapes; supplies on TopMetal1 alone
set layout {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [box_text $box]
        }
    }
    dict set layout [$bterm getName] [list [$bterm getSigType] [lsort $shapes]]
}
set abstract {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [box_text $box]
        }
    }
    dict set abstract [$mterm getName] [list [$mterm getSigType] [lsort $shapes]]
}
set signals 0
foreach name [dict keys $layout] {
    if {![dict exists $abstract $name]} {
        fail "port $name of the layout has no pin in the abstract"
        continue
    }
    lassign [dict get $layout $name] type shapes
    lassign [dict get $abstract $name] abstract_type abstract_shapes
    if {$abstract_shapes ne $shapes} {
        fail "pin $name: the abstract's shapes differ from the layout's"
    }
    if {$type in {POWER GROUND}} {
        if {$abstract_type ne $type} {
            fail "supply pin $name is $abstract_type in the abstract, $type in the layout"
        }
        set layers [lsort -unique [lmap shape $abstract_shapes {lindex $shape 0}]]
        if {$layers ne "TopMetal1"} {
            fail "supply pin $name has shapes on [join $layers {, }], not TopMetal1 alone"
        }
        pass "supply pin $name: [llength $abstract_shapes] TopMetal1 shapes as in the layout"
    } elseif {[llength $abstract_shapes]} {
        incr signals
    } else {
        fail "pin $name has no shape"
    }
}
foreach name [dict keys $abstract] {
    if {![dict exists $layout $name]} {
        fail "pin $name of the abstract is no port of the layout"
    }
}
foreach supply {VDD VSS} {
    if {![dict exists $abstract $supply]} {
        fail "the abstract has no supply pin $supply"
    }
}
pass "$signals signal pins with the layout's shapes"

# obstructions: Metal1 to Metal5, each covering the die less the keep-out exactly once
set wanted {Metal1 Metal2 Metal3 Metal4 Metal5}
set before $failures
set covered {}
set boxes {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $wanted} {
        fail "obstruction on $layer"
        continue
    }
    if {[$box xMin] < $keepout && [$box yMin] < $keepout} {
        fail "obstruction on $layer reaches into the keep-out"
    }
    if {[dict exists $boxes $layer]} {
        foreach other [dict get $boxes $layer] {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                fail "obstructions on $layer overlap"
            }
        }
    }
    dict lappend boxes $layer $box
    set area [expr {double([$box getDX]) * [$box getDY]}]
    dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] + $area : $area}]
}
set target [expr {double([$die dx]) * [$die dy] - double($keepout) * $keepout}]
foreach layer $wanted {
    if {![dict exists $covered $layer]} {
        fail "no obstruction on $layer"
    } elseif {abs([dict get $covered $layer] - $target) > 1.0} {
        fail "obstructions on $layer cover [format %.0f [dict get $covered $layer]] dbu2, not the die less the keep-out"
    }
}
if {$failures == $before} {
    pass "obstructions on [join $wanted {, }] cover the die less the keep-out"
}

# the abstract names TopMetal2 nowhere
set channel [open $::env(LEF_CHECK_ABSTRACT)]
set text [read $channel]
close $channel
if {[string first TopMetal2 $text] >= 0} {
    fail "the abstract names TopMetal2"
}

# the layout: signal routing on Metal5 at most and none in the keep-out, supply shapes on no layer above TopMetal1
set points 0
set decoder [odb::dbWireDecoder]
set steps [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set layers {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in $steps} {
            dict set layers [[$decoder getLayer] getName] 1
        } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            incr points
            if {$x < $keepout && $y < $keepout} {
                fail "net [$net getName] is routed in the keep-out at $x $y"
            }
        }
    }
}
foreach layer [dict keys $layers] {
    if {$layer ni $wanted} {
        fail "signal routing on $layer"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                fail "supply shape of [$net getName] on TopMetal2"
                break
            }
        }
    }
}
pass "$points route points, on [join [lsort [dict keys $layers]] {, }], none in the keep-out"

if {$failures} {
    puts "abstract check: FAIL ($failures)"
    exit 1
}
puts "abstract check: PASS"
exit 0
