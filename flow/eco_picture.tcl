# picture of the release 1.1 change: the part of the ECO's routed layout that holds the new cells, with the new
# cells highlighted and the wires of their nets shown
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

set new {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_*_gate $name] || $name in {u_crossing.hold_undefined$_DFFE_PP_ u_crossing.undefined$_DFFE_PP_}} {
        lappend new $inst
    }
}
if {[llength $new] == 0} {
    error "eco picture: no new cell in $::env(IMAGE_DEF)"
}
puts "eco picture: [llength $new] new cells"

# the area around the new cells, with a margin of 20 um
set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
foreach inst $new {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
    set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
    set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
    set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
}
set die [$block getDieArea]
set x0 [expr {max(0, $x0 - 20)}]
set y0 [expr {max(0, $y0 - 20)}]
set x1 [expr {min([ord::dbu_to_microns [$die xMax]], $x1 + 20)}]
set y1 [expr {min([ord::dbu_to_microns [$die yMax]], $y1 + 20)}]
puts [format "eco picture: area %.1f %.1f %.1f %.1f um" $x0 $y0 $x1 $y1]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach inst $new {
    gui::highlight_inst [$inst getName] 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            gui::highlight_net [$net getName] 1
        }
    }
}
save_image -area [list $x0 $y0 $x1 $y1] -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
