# The revision's macro places, with line buffer 3 raised so that the channel between it and line buffer 2 widens
# from 90.72 um by LINE_3_RAISE_UM. Global routing of the grade overflowed at that channel's mouth, where the
# words of line buffer 2 meet the sequencer (runs/grade133.rst, Attempt 4).
source $::env(REVISION_MACROS_TCL)

set name [lindex [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist] 3]
set inst [[ord::get_db_block] findInst $name]
set raise [expr {round($::env(LINE_3_RAISE_UM) / 3.78) * 3.78}]
set x [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] - $::core_x}]
set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $::core_y + $raise}]
$inst setPlacementStatus PLACED
place $name $x $y MX
$inst setPlacementStatus FIRM
puts [format "macros: %s raised by %.2f um to %.2f um" $name $raise $y]
