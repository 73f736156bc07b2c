# picture of release 1.2's spare groups on the whole routed layout, the control groups in one colour and the
# others in another; decap cells are left out with the rest of the physical cells
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

set control {}
foreach line [split [exec cat $::env(IMAGE_LOG)] \n] {
    if {[regexp {^spares: (spare_\d+) (control|extra)} $line -> group]} {
        lappend control $group
    }
}
set count 0
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
        gui::highlight_inst [$inst getName] [expr {$group in $control ? 0 : 2}]
        incr count
    }
}
if {$count == 0 || [llength $control] == 0} {
    error "spares picture: no spare cells or no control groups"
}
puts "spares picture: $count spare and tie cells, [llength $control] control groups"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
