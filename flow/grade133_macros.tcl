# Macros of the 133 MHz grade (doc/physical.rst, Speed grade 133 MHz: floorplan). The bitstream buffers stay by the
# west pins, each with its context store beside it in the two tiers of the revision, so that the stores and their
# capture strips face the decoder and thread state in the middle. All four line buffers stand in one east column
# beside the sequencer: line buffer 0 leaves the south-west corner, where its inputs from the sequencer's decode
# stage crossed the die (the revision's worst class at 7.5 ns), and stands above line buffer 3. The table keeps
# its place in the column, beside context initialization and its write registers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set ::core_x [ord::dbu_to_microns [$core xMin]]
set ::core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

set bitstream [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set context [macros_of RM_IHPSG13_2P_512x16_c2_bm_bist]
set line [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set table [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $bitstream] != 4 || [llength $context] != 4 || [llength $line] != 4 || [llength $table] != 1} {
    error "grade133_macros.tcl: expected 4, 4, 4 and 1 SRAMs, found [llength $bitstream], [llength $context],\
           [llength $line] and [llength $table]"
}

# places from the core's lower left corner, on row boundaries (3.78 um) where a macro faces logic; every pin lies
# on the macro's bottom edge: R0 faces the pins down, MX up
proc place {name x y orientation} {
    place_macro -macro_name $name -location [list [expr {$::core_x + $x}] [expr {$::core_y + $y}]] \
        -orientation $orientation -exact
}

# bitstream buffers and context stores in two tiers of back-to-back pairs, as in the revision
set tier_1 200.34
set tier_2 729.54
set pair_height 219.77
foreach thread {0 1 2 3} y [list $tier_1 [expr {$tier_1 + $pair_height}] $tier_2 [expr {$tier_2 + $pair_height}]] \
        orientation {R0 MX R0 MX} {
    place [lindex $bitstream $thread] 0 $y $orientation
    place [lindex $context $thread] 746.40 $y $orientation
}

# east column, 48 um from the east edge, from the south edge: line buffer 1, the table facing it, line buffer 2 on
# the table's back, then line buffers 3 and 0 across 90 um channels, so that every channel opens west into the
# logic and the sequencer between the column and the context stores reaches all four
set east_x [expr {$core_width - 784.48 - 48.0}]
set table_y 200.34
set line_2_y [expr {$table_y + 191.34}]
set line_3_y [expr {$line_2_y + 118.78 + 90.72}]
set line_0_y [expr {$line_3_y + 118.78 + 90.72}]
place [lindex $line 1] $east_x 0 MX
place [lindex $table 0] $east_x $table_y R0
place [lindex $line 2] $east_x $line_2_y MX
place [lindex $line 3] $east_x $line_3_y MX
place [lindex $line 0] $east_x $line_0_y MX

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
