# Global placement of the outline revision, in place of the stock stage, which starts every cell from the
# middle of the core and so discards any seed. The cells start from the base outline's placement, which the
# scan chains follow (SEED_PLACES, written by flow/places.tcl), and are then placed incrementally.
#
# The macros stand at the same places in both outlines, and the height that the revision loses lies above the
# upper macro tier. Cells below that band keep their places. West of the east edge of the context stores the
# band above the upper tier is compressed towards the tier; east of it, the whole free height above the east
# column is compressed instead, which raises its density 1.14 times rather than 1.65 times
# (doc/physical.rst, Outline revision).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_2_place_iop.odb 2_floorplan.sdc
source $::env(KEEP_LOGIC_TCL)
source $::env(OUTLINE_TCL)

set_dont_use $::env(DONT_USE_CELLS)
# as the stock stage: synthesis buffers go before a timing-driven placement, and the ports get buffers
remove_buffers
buffer_ports

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set top [$core yMax]

# the upper tier's top and the context stores' east edge from the macros west of the core's middle, and the
# east column's top from those east of it
set middle [expr {($core_x0 + $core_x1) / 2}]
set tier_top 0
set east_edge 0
set column_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $middle} {
        set tier_top [expr {max($tier_top, [$box yMax])}]
        set east_edge [expr {max($east_edge, [$box xMax])}]
    } else {
        set column_top [expr {max($column_top, [$box yMax])}]
    }
}

set channel [open $::env(SEED_PLACES)]
lassign [gets $channel] keyword base_x0 base_y0 base_x1 base_top
if {$base_x0 != $core_x0 || $base_y0 != [$core yMin] || $base_x1 != $core_x1 || $base_top < $top} {
    error "revision_place: the seed's core ($base_x0 $base_y0 $base_x1 $base_top) does not hold this core"
}
set band_scale [expr {double($top - $tier_top) / ($base_top - $tier_top)}]
set east_scale [expr {double($top - $column_top) / ($base_top - $column_top)}]
proc um {dbu} {ord::dbu_to_microns $dbu}
puts [format "seed: upper tier top %.2f um, context stores' east edge %.2f um, east column top %.2f um" \
          [um $tier_top] [um $east_edge] [um $column_top]]
puts [format "seed: band above the tier scaled by %.4f, free height east of the context stores by %.4f" \
          $band_scale $east_scale]

# cell area of the seed in the band and east of the context stores, before and after the compression
array set area {band 0.0 east 0.0 rest 0.0}
set seeded 0
set missing 0
while {[gets $channel line] >= 0} {
    lassign $line name x y orient width height
    set kind rest
    set new_y $y
    if {$x + $width / 2 >= $east_edge && $y + $height / 2 > $column_top} {
        set kind east
        set new_y [expr {$column_top + round(($y - $column_top) * $east_scale)}]
    } elseif {$y + $height / 2 > $tier_top} {
        set kind band
        set new_y [expr {$tier_top + round(($y - $tier_top) * $band_scale)}]
    }
    set area($kind) [expr {$area($kind) + [um $width] * [um $height]}]
    set new_y [expr {min($new_y, $top - $height)}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr missing
        continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    $inst setLocation $x $new_y
    $inst setPlacementStatus PLACED
    incr seeded
}
close $channel
set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        incr unplaced
    }
}
set band_free [expr {[um [expr {$east_edge - $core_x0}]] * [um [expr {$base_top - $tier_top}]]}]
set east_free [expr {[um [expr {$core_x1 - $east_edge}]] * [um [expr {$base_top - $column_top}]]}]
puts [format "seed: band west of the context stores' east edge: %.0f um2 of cells in %.0f um2, fill %.1f%% in the\
              base, %.1f%% compressed" $area(band) $band_free [expr {100 * $area(band) / $band_free}] \
          [expr {100 * $area(band) / $band_free / $band_scale}]]
puts [format "seed: above the east column east of that edge: %.0f um2 of cells in %.0f um2, fill %.1f%% in the\
              base, %.1f%% compressed" $area(east) $east_free [expr {100 * $area(east) / $east_free}] \
          [expr {100 * $area(east) / $east_free / $east_scale}]]
puts "seed: $seeded cells placed from the seed, $missing seed names not in this netlist, $unplaced cells unplaced"
report_outline "seed"

source $::env(CHANNELS_TCL)

# incremental, timing- and routability-driven global placement from the seed
source $::env(PLACE_LOGIC_TCL)
log_cmd global_placement -incremental -timing_driven -routability_driven -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)
source $::env(KEEP_LOGIC_TCL)
estimate_parasitics -placement
report_outline "revision global placement"
orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
