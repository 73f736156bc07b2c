# clock arrival of every register, clock gate and SRAM clock pin of a routed outline at one corner, to tell the
# registers' own skew from the SRAM clock pins' early arrival; late arrivals of the rising edge, in ns
foreach lef $::env(ARRIVAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(ARRIVAL_LIBS) {
    read_liberty $lib
}
read_def $::env(ARRIVAL_DEF)
read_sdc $::env(ARRIVAL_SDC)
read_spef $::env(ARRIVAL_SPEF)
set_propagated_clock [all_clocks]

proc late_arrival {pin} {
    sta::redirect_string_begin
    report_arrival $pin
    set report [sta::redirect_string_end]
    if {![regexp {\((\w+) \^\) r [-0-9.]+:([-0-9.]+)} $report -> clock late]} {
        error "clock_arrivals: no rising arrival at [get_full_name $pin]: $report"
    }
    list $clock $late
}

proc summary {label values} {
    if {![llength $values]} {
        error "clock_arrivals: no pins for $label"
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts [format "%-22s %5d pins  min %.3f  mean %.3f  max %.3f  spread %.3f" $label [llength $values] \
              [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] \
              [expr {[lindex $values end] - [lindex $values 0]}]]
}

set arrivals {}
foreach {kind filter} {register "ref_name =~ sg13g2_sdf*" gate "ref_name =~ sg13g2_*lgcp*" sram "ref_name =~ RM_IHPSG13_*"} {
    foreach cell [get_cells -filter $filter *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock"] {
            # the SRAMs' BIST clocks are tied off
            if {[string match *BIST* [get_name $pin]]} continue
            lassign [late_arrival $pin] clock late
            dict lappend arrivals "$clock $kind" $late
        }
    }
}
puts "corner $::env(ARRIVAL_CORNER), late arrivals of the rising edge (ns)"
foreach key {"clk register" "clk gate" "clk sram" "hclk register"} {
    summary $key [dict get $arrivals $key]
}
