# The grade's final stage, before its timing rounds: a clock leaf net whose sinks stand far from its driver gets a
# second buffer of the driver's kind at the far sinks, in a session of edits on the routed database
# (flow/eco_route.tcl). The tree builder left one leaf of the slice-data input gate's tree with a sink 480 um from
# its driver, whose slew sign-off reads over the clock slew limit at the typical corner once the SRAM spacing stage
# has routed the net again along bitstream buffer 1's moved edge. Sinks farther than CLOCK_LEAF_REACH_UM from the
# driver move to the new buffer, placed at their centre; the timing rounds that follow time the new arrival.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(ECO_ROUTE_TCL)

set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(CLOCK_LEAF_REACH_UM)]

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# leaf nets of a clock: every load a register's clock pin, no SRAM among them
set plan {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set far {}
    set loads 0
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            set leaf 0
        }
    }
    if {$driver eq "" || !$leaf} continue
    lassign [centre $driver] dx dy
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [centre $iterm] x y
        if {abs($x - $dx) + abs($y - $dy) > $reach} {
            lappend far $iterm
        }
    }
    if {[llength $far] > 0} {
        lappend plan [list $net $driver $far $loads]
    }
}

eco_open
set count 0
foreach entry $plan {
    lassign $entry net driver far loads
    set sx 0
    set sy 0
    set pins {}
    foreach iterm $far {
        lassign [centre $iterm] x y
        incr sx $x
        incr sy $y
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set x [ord::dbu_to_microns [expr {$sx / [llength $far]}]]
    set y [ord::dbu_to_microns [expr {$sy / [llength $far]}]]
    set master [[[$driver getInst] getMaster] getName]
    set inst [insert_buffer -buffer_cell $master -load_pins [get_pins $pins] -location [list $x $y] \
                  -buffer_name clkleaf -net_name clkleaf]
    incr count
    puts [format "clock leaves: %s, %d of %d sinks beyond %.0f um, to a new %s at (%.1f, %.1f)" [$net getName] \
              [llength $far] $loads $::env(CLOCK_LEAF_REACH_UM) $master $x $y]
}
if {$count == 0} {
    puts "clock leaves: no leaf with a sink beyond $::env(CLOCK_LEAF_REACH_UM) um"
} else {
    lassign [eco_close clock_leaves] added changed
    puts "clock leaves: [llength $added] buffers added, [llength $changed] nets routed again"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
