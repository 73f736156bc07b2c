# the documents' layout picture: cells and macros without wiring, each macro named by its function
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Shape Types/*" visible false

set functions {RM_IHPSG13_2P_512x32_c2_bm_bist "bitstream buffer" RM_IHPSG13_2P_512x16_c2_bm_bist "context store"
               RM_IHPSG13_1P_256x64_c2_bm_bist "line buffer" RM_IHPSG13_1P_512x64_c2_bm_bist "initialization table"}
dict for {master function} $functions {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    set index 0
    foreach name [lsort -dictionary $names] {
        set box [[$block findInst $name] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set label [expr {[llength $names] > 1 ? "$function $index" : $function}]
        gui::add_label $x $y $label center white 16
        incr index
    }
}

set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
