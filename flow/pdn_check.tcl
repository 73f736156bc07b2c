set block [ord::get_db_block]

# every supply shape must reach the TopMetal1 pins
check_power_grid -net VDD -floorplanning -error_file $::env(REPORTS_DIR)/2_grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(REPORTS_DIR)/2_grid_VSS.rpt

# that check follows wires only, so each SRAM supply pin is checked to lie under a Metal5 strap of its net
set um [ord::microns_to_dbu 1.0]
set missed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set flipped [expr {[$inst getOrient] eq "MX"}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [[$inst findITerm [$mterm getName]] getNet]
        set straps {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
                if {[$wire xMax] < [$box xMin] || [$wire xMin] > [$box xMax]} continue
                if {[$wire yMax] < [$box yMin] || [$wire yMin] > [$box yMax]} continue
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set x_low [expr {[$box xMin] + [$shape xMin]}]
                set x_high [expr {[$box xMin] + [$shape xMax]}]
                if {$flipped} {
                    set y_low [expr {[$box yMax] - [$shape yMax]}]
                    set y_high [expr {[$box yMax] - [$shape yMin]}]
                } else {
                    set y_low [expr {[$box yMin] + [$shape yMin]}]
                    set y_high [expr {[$box yMin] + [$shape yMax]}]
                }
                set crossed 0
                foreach strap $straps {
                    lassign $strap sx_low sy_low sx_high sy_high
                    if {$sx_low < $x_high && $sx_high > $x_low
                        && min($sy_high, $y_high) - max($sy_low, $y_low) >= $um} {
                        set crossed 1
                        break
                    }
                }
                if {!$crossed} {
                    lappend missed "[$inst getName]/[$mterm getName] at\
                        [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low]"
                }
            }
        }
    }
}
if {[llength $missed]} {
    error "pdn_check.tcl: [llength $missed] SRAM supply pin shapes have no Metal5 strap, such as [lindex $missed 0]"
}
puts "grid: every SRAM supply pin shape lies under a Metal5 strap of its net"
