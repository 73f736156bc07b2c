# picture of the release 1.3 change: the east part of the tapeout layout with the rewired spare cells
# highlighted and the wires of their signal nets shown
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# a spare is rewired when one of its inputs left the tie nets
set rewired {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *tie* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_* [$net getName]]} {
            lappend rewired $inst
            break
        }
    }
}
if {[llength $rewired] == 0} {
    error "metal picture: no rewired spare in $::env(IMAGE_DEF)"
}
puts "metal picture: [llength $rewired] rewired spare cells"

# the area around the rewired cells and the pins of their nets, with a margin of 20 um
set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
foreach inst $rewired {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach pin [$net getITerms] {
            set box [[$pin getInst] getBBox]
            set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
            set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
            set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
            set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
        }
    }
}
set die [$block getDieArea]
set x0 [expr {max(0, $x0 - 20)}]
set y0 [expr {max(0, $y0 - 20)}]
set x1 [expr {min([ord::dbu_to_microns [$die xMax]], $x1 + 20)}]
set y1 [expr {min([ord::dbu_to_microns [$die yMax]], $y1 + 20)}]
puts [format "metal picture: area %.1f %.1f %.1f %.1f um" $x0 $y0 $x1 $y1]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach inst $rewired {
    gui::highlight_inst [$inst getName] 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            gui::highlight_net [$net getName] 1
        }
    }
}
save_image -area [list $x0 $y0 $x1 $y1] -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
