# holds a placed layout and the flow's settings to the floorplan and scan targets of doc/physical.rst
# inputs (environment): CHECK_DEF, CHECK_LEFS, CHECK_VARIANT (base or reduced), CHECK_CONFIG (flow config.mk),
# optional CHECK_POSITIONS (a file stem: this outline's macro and pin places are written to STEM.VARIANT and compared with
# the other outline's, where that exists: west, east and south pins alike, north pins alike but in y)

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}
proc pass {message} {
    puts "pass $message"
}
proc um {value} {
    return [ord::dbu_to_microns $value]
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set variant $::env(CHECK_VARIANT)
set keepout 180.0

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {$variant eq "base"} {
    if {abs($aspect - 1.6) > 0.016} {
        fail "core aspect ratio [format %.3f $aspect], target 1.6"
    } else {
        pass "core aspect ratio [format %.3f $aspect]"
    }
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
    fail "die does not start at the origin"
}

# utilization: standard cells (no fill or decap) over the core less macros and the keep-out
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set keepout_in_core [expr {($keepout - [um [$core xMin]]) * ($keepout - [um [$core yMin]])}]
set free [expr {$core_width * $core_height - $macro_area - $keepout_in_core}]
set utilization [expr {100.0 * $cell_area / $free}]
# the target holds for the routed design; placement is allowed the growth of the clock tree and repair
set target [dict get {base 49.0 reduced 56.0} $variant]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set low [expr {$target - ($stage eq "place" ? 5.0 : 2.0)}]
if {$utilization < $low || $utilization > $target + 2.0} {
    fail "utilization [format %.1f $utilization]% at $stage, target $target% (from $low to [expr {$target + 2.0}])"
} else {
    pass "utilization [format %.1f $utilization]% (cells [format %.0f $cell_area] um2, free [format %.0f $free] um2)"
}

# keep-out: placement blockage and an obstruction on every routing and cut layer
set size [ord::microns_to_dbu $keepout]
proc covers {box size} {
    return [expr {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $size && [$box yMax] >= $size}]
}
set blocked 0
foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox] $size]} {
        set blocked 1
    }
}
if {!$blocked} {
    fail "no placement blockage covers the keep-out"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box $size]} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
# the obstructions guide the flow; the final layout drops them and is held to the wires instead
if {$stage eq "place"} {
    foreach layer [$tech getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} continue
        if {[$layer getName] ni $obstructed} {
            fail "keep-out has no obstruction on [$layer getName]"
        }
    }
} else {
    puts "note: the final layout no longer carries the keep-out obstructions, under which its wires were routed;\
          its cells, supply shapes and pins are checked below"
}
proc overlaps_keepout {box size} {
    return [expr {[$box xMin] < $size && [$box yMin] < $size}]
}
foreach inst [$block getInsts] {
    if {[overlaps_keepout [$inst getBBox] $size]} {
        fail "instance [$inst getName] lies in the keep-out"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps_keepout $shape $size]} {
                fail "supply shape of [$net getName] on [[$shape getTechLayer] getName] lies in the keep-out"
                break
            }
        }
    }
}
pass "keep-out checked"

# macros: 13, upright, inside the core, apart; in the final layout two macros stand at least 1.8 um apart (NW.b1,
# as sign-off reads the NWell that the kit's SRAM layouts draw up to their edges; the pairs meet until
# flow/macro_space.tcl moves them on the routed database)
set macro_space [expr {$stage eq "final" ? 1.8 : 0.0}]
set expected_macros {RM_IHPSG13_2P_512x32_c2_bm_bist 4 RM_IHPSG13_2P_512x16_c2_bm_bist 4
                     RM_IHPSG13_1P_256x64_c2_bm_bist 4 RM_IHPSG13_1P_512x64_c2_bm_bist 1}
set counted {}
foreach inst $macros {
    dict incr counted [[$inst getMaster] getName]
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro [$inst getName] stands [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        } else {
            set dx [expr {max([$second xMin] - [$box xMax], [$box xMin] - [$second xMax])}]
            set dy [expr {max([$second yMin] - [$box yMax], [$box yMin] - [$second yMax])}]
            set space [um [expr {max($dx, $dy)}]]
            if {$space < $macro_space} {
                fail "macros [$inst getName] and [$other getName] stand [format %.3f $space] um apart, under $macro_space um"
            }
        }
    }
}
foreach {master count} $expected_macros {
    if {![dict exists $counted $master] || [dict get $counted $master] != $count} {
        fail "expected $count of $master"
    }
}
pass "[llength $macros] macros checked"

# pins: side by port group, west and east below 92% of the base height
proc side_of {bterm die} {
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set sides {s_axis_* west se_* north ahb_* east scan_* south test_mode south clk south hclk south rst_n south hresetn south}
set base_height [expr {$variant eq "base" ? [um [$die dy]] : [um [$die dy]] / 0.94}]
set pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    set side [side_of $bterm $die]
    if {$want eq ""} {
        fail "port $name has no side in the plan"
    } elseif {$side ne $want} {
        fail "port $name is on the $side edge, planned $want"
    }
    set box [$bterm getBBox]
    if {$side in {west east} && [um [$box yMax]] > 0.92 * $base_height} {
        fail "port $name stands above 92% of the base height"
    }
    if {[overlaps_keepout $box $size]} {
        fail "port $name lies in the keep-out"
    }
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
        }
    }
    dict set pins $name [list $side [$box xMin] [$box yMin] [$box dx] [$box dy] $layer]
}
pass "[dict size $pins] ports checked for their sides"

# scan chains: scan_in[i] through scan flops to scan_out[i], one clock domain each
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input NULL
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
                set input $term
            }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}
proc next_in_chain {net} {
    # scan inputs reached from this net, through buffers and inverters that repair may have added
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && $pin eq "A"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
proc reaches_port {net name} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $name} {
                    return 1
                }
            }
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {[$term isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate|and2)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set end [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $end eq "NULL"} {
        fail "chain $chain has no scan_in or scan_out port"
        continue
    }
    set net [$port getNet]
    set length 0
    set domain ""
    set last ""
    set ok 1
    while {1} {
        set next [next_in_chain $net]
        if {![llength $next] && [reaches_port $net "scan_out\[$chain\]"]} break
        if {[llength $next] != 1} {
            fail "chain $chain breaks after $length flops at net [$net getName] ([llength $next] scan inputs follow)"
            set ok 0
            break
        }
        set inst [lindex $next 0]
        incr length
        set source [clock_port [$inst findITerm CLK]]
        if {$domain eq ""} {
            set domain $source
        } elseif {$source ne $domain} {
            fail "chain $chain crosses from $domain to $source at [$inst getName]"
            set ok 0
            break
        }
        set last [$inst getName]
        set net "NULL"
        foreach pin {Q Q_N} {
            set output [$inst findITerm $pin]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [next_in_chain [$output getNet]]] + [reaches_port [$output getNet] "scan_out\[$chain\]"] > 0} {
                set net [$output getNet]
            }
        }
        if {$net eq "NULL"} {
            fail "chain $chain ends at [$inst getName] with no way on"
            set ok 0
            break
        }
    }
    if {!$ok} continue
    set want [expr {$chain == 7 ? "hclk" : "clk"}]
    if {$domain ne $want} {
        fail "chain $chain is clocked by '$domain', planned $want"
    }
    if {[string match *stage1* $last]} {
        fail "chain $chain ends on synchronizer stage $last"
    }
    if {$chain < 7} {
        lappend lengths $length
    }
    puts "chain $chain: $length flops on $domain"
}
if {[llength $lengths] == 7} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 2} {
        fail "clk chains differ by $spread flops"
    } else {
        pass "clk chains balanced within $spread flops"
    }
}

# unchained scan flops
set chained 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] eq "NULL"} {
            fail "scan flop [$inst getName] is in no chain"
        }
    } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        fail "flop [$inst getName] ([[$inst getMaster] getName]) has no scan input"
    }
}

# routing layers of the flow's settings, and the grid's layers in the layout
set config [read [open $::env(CHECK_CONFIG)]]
foreach {name want} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
    if {![regexp -line "^export $name = (\\S+)" $config -> value] || $value ne $want} {
        fail "$name is not $want in the flow's settings"
    }
}
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set grid_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
}
foreach layer {Metal1 Metal5 TopMetal1} {
    if {![dict exists $grid_layers $layer]} {
        fail "the grid has no shapes on $layer"
    }
}
if {[dict exists $grid_layers TopMetal2]} {
    fail "the grid uses TopMetal2, which belongs to the chip"
}
pass "routing and grid layers checked"

# the other outline: macros, and west, east and south pins where they were; north pins keep x and order
if {[info exists ::env(CHECK_POSITIONS)] && $::env(CHECK_POSITIONS) ne ""} {
    set positions {}
    foreach inst $macros {
        dict set positions macro:[$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach name [dict keys $pins] {
        lassign [dict get $pins $name] side x y width height layer
        if {$side eq "north"} {
            dict set positions pin:$name [list north $x $width $height $layer]
        } else {
            dict set positions pin:$name [list $side $x $y $width $height $layer]
        }
    }
    dict set positions die:width [list [um [$die dx]]]
    set file [open $::env(CHECK_POSITIONS).$variant w]
    foreach key [lsort [dict keys $positions]] {
        puts $file "$key [dict get $positions $key]"
    }
    close $file
    set file [open $::env(CHECK_POSITIONS).$variant.height w]
    puts $file [um [$die dy]]
    close $file
    set other [dict get {base reduced reduced base} $variant]
    if {[file exists $::env(CHECK_POSITIONS).$other]} {
        set file [open $::env(CHECK_POSITIONS).$other]
        set differ 0
        set other_height [lindex [split [read [open $::env(CHECK_POSITIONS).$other.height]]] 0]
        set ratio [expr {$variant eq "reduced" ? [um [$die dy]] / $other_height : $other_height / [um [$die dy]]}]
        if {abs($ratio - 0.94) > 0.005} {
            fail "the reduced outline is [format %.3f $ratio] of the base height, planned 0.94"
        } else {
            pass "reduced height [format %.3f $ratio] of the base"
        }
        set seen {}
        while {[gets $file line] >= 0} {
            # names may hold backslashes, so the line is split by text, not as a list
            regexp {^(\S+) (.*)$} $line -> key value
            dict set seen $key 1
            if {![dict exists $positions $key]} {
                fail "$key of the $other outline is missing here"
                incr differ
            } elseif {[dict get $positions $key] ne $value} {
                fail "$key differs between the outlines: here [dict get $positions $key], $other $value"
                incr differ
            }
        }
        close $file
        foreach key [dict keys $positions] {
            if {![dict exists $seen $key]} {
                fail "$key is missing in the $other outline"
                incr differ
            }
        }
        if {!$differ} {
            pass "macros and pins agree with the $other outline"
        }
    } else {
        puts "note: no $other outline to compare with"
    }
}

if {$failures} {
    puts "floorplan check: FAIL ($failures)"
    exit 1
}
puts "floorplan check: PASS"
exit 0
