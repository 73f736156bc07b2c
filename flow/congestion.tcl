foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the global router's congestion report has the detailed router's marker format, one marker for each overfull
# gcell edge. Markers are drawn only in a window, so OpenROAD runs with its window on the offscreen platform.
set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(IMAGE_REPORT)]
puts "congestion markers: [$category getMarkerCount]"
gui::set_display_controls "Nets/*" visible false
gui::select_marker_category $category
set die [[ord::get_db_block] getDieArea]
gui::fit
set width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width $width \
    $::env(IMAGE_PNG)
