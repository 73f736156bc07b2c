# Writes the place of every placed standard cell of a database as "name x y" in database units, after a
# line "core xmin ymin xmax ymax", to seed the outline revision's placement (flow/revision_place.tcl).
read_db $::env(PLACES_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set channel [open $::env(PLACES_OUT) w]
puts $channel [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
    lassign [$inst getLocation] x y
    puts $channel [list [$inst getName] $x $y [$inst getOrient] [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]
    incr count
}
close $channel
puts "places: $count cells of $::env(PLACES_DB) written to $::env(PLACES_OUT)"
