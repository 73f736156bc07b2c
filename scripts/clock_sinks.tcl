# slew and late arrival of the rising clock edge at the clock pins of the named cells, at one corner, in ns
foreach lef $::env(SINK_LEFS) {
    read_lef $lef
}
foreach lib $::env(SINK_LIBS) {
    read_liberty $lib
}
read_def $::env(SINK_DEF)
read_sdc $::env(SINK_SDC)
read_spef $::env(SINK_SPEF)
set_propagated_clock [all_clocks]

foreach name $::env(SINK_CELLS) {
    set pin [get_pins -quiet "$name/CLK"]
    if {[llength $pin] != 1} {
        puts "FAIL: no clock pin $name/CLK"
        exit 1
    }
    sta::redirect_string_begin
    report_arrival $pin
    set report [sta::redirect_string_end]
    if {![regexp {\((\w+) \^\) r [-0-9.]+:([-0-9.]+)} $report -> clock late]} {
        puts "FAIL: no rising arrival at $name/CLK"
        exit 1
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew eq ""} {
        set slew [sta::format_time [[sta::sta] pinSlew $pin rise max] 3]
    }
    puts [format "clock sink: %-40s %-5s arrival %.3f  slew %s" $name $clock $late $slew]
}
