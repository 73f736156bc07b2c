# worst setup and hold slack at the named data pins, at one corner, in ns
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

foreach name $::env(END_PINS) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        puts "FAIL: no pin $name"
        exit 1
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts [format "end slack: %-44s setup %s  hold %s" $name $setup $hold]
}
