# Pins of the 133 MHz grade: every signal port of release 1.3's routed DEF at the same place, on the same layer,
# with the same shape, read by query from PIN_SOURCE_DEF, which holds that DEF's signal pins. The supply pins come
# with the grid. A port that the DEF lacks, or a DEF port that the design lacks, stops the stage; make
# grade133-pins compares the pin table of the finished layout with release 1.3's.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set source $::env(PIN_SOURCE_DEF)
set channel [open $source]
set text [read $channel]
close $channel

if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
    error "grade133_pins.tcl: no units in $source"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "grade133_pins.tcl: no PINS section in $source"
}
set scale [expr {double([$tech getDbUnitsPerMicron]) / $def_units}]

set placed 0
set seen {}
foreach entry [lrange [split [string map [list "\n    - " \x01] $section] \x01] 1 end] {
    set name [lindex $entry 0]
    if {[string match "*+ SPECIAL*" $entry]} continue
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} \
              $entry -> layer x0 y0 x1 y1 status x y orient]} {
        error "grade133_pins.tcl: cannot read the pin $name in $source"
    }
    if {$orient ne "N"} {
        error "grade133_pins.tcl: pin $name has orientation $orient, only N is read"
    }
    set name [string map {\\ {}} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "grade133_pins.tcl: the design has no port $name of $source"
    }
    set layer_object [$tech findLayer $layer]
    if {$layer_object eq "NULL"} {
        error "grade133_pins.tcl: no layer $layer for the pin $name"
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer_object [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
        [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
    $pin setPlacementStatus FIRM
    dict set seen $name 1
    incr placed
}

set missing {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $seen $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "grade133_pins.tcl: ports without a place in $source: $missing"
}
puts "pins: $placed signal pins from $source"
