set block [ord::get_db_block]

# registers behind a net, through buffers and inverters
proc registers_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            lappend found $inst
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[registers_behind [$out getNet]]
                }
            }
        }
    }
    return $found
}

# each SRAM's read data is captured in a strip of 8 rows along its pin edge, so that the read cycle keeps its
# wire short; the strips of two macros that face each other across a channel never meet
set depth [expr {8 * 3.78}]
set halo 4.0
set keepout [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set y_low [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
        set y_high [expr {$y_low + [ord::microns_to_dbu $depth]}]
    } else {
        set y_high [expr {[$box yMin] - [ord::microns_to_dbu $halo]}]
        set y_low [expr {$y_high - [ord::microns_to_dbu $depth]}]
    }
    if {$y_low < $keepout && [$box xMin] < $keepout} {
        set y_low $keepout
    }

    set captures {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend captures {*}[registers_behind [$iterm getNet]]
        }
    }
    if {![llength $captures]} {
        error "capture.tcl: no register captures the read data of [$inst getName]"
    }

    set name "capture_[llength [$block getRegions]]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y_low [$box xMax] $y_high
    set group [odb::dbGroup_create $region $name]
    foreach register [lsort -unique $captures] {
        $group addInst $register
    }
    puts "capture strip $name: [llength [lsort -unique $captures]] registers of [$inst getName]"
}
