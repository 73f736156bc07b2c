read_db $::env(RESULTS_DIR)/6_final.odb
set raw $::env(VIEWS_WORK)/cabac_top_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

# The writer blocks every layer in use over the whole die, TopMetal1, TopMetal2 and the monitor's keep-out
# included. Its obstructions are replaced by Metal1 to Metal5 over the die less the keep-out, so that the chip
# keeps TopMetal2 and the keep-out, and reaches the TopMetal1 supply pins from above.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set keepout $::env(KEEPOUT_SIZE)
set obstructions [list "  OBS"]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend obstructions "    LAYER $layer ;"
    lappend obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;" $keepout 0 $width $keepout]
    lappend obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;" 0 $keepout $width $height]
}
lappend obstructions "  END"

set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
set start [lsearch -exact $lines "  OBS"]
if {$start < 0 || [lsearch -exact -start [expr {$start + 1}] $lines "  OBS"] >= 0} {
    error "views_lef.tcl: expected one OBS section in $raw"
}
set end [lsearch -exact -start $start $lines "  END"]
if {$end < 0} {
    error "views_lef.tcl: the OBS section of $raw does not end"
}
set channel [open $::env(VIEWS_DIR)/cabac_top.lef w]
puts -nonewline $channel [join [concat [lrange $lines 0 $start-1] $obstructions [lrange $lines $end+1 end]] \n]
close $channel
