# inputs (environment): CHECK_STEP (flat or model), CHECK_CORNER, CHECK_DIR (work folder), CHECK_LIMIT_PS,
# CHECK_LEFS, CHECK_LIBS, CHECK_SDC (the SDC the models were written from); flat also CHECK_DEF and CHECK_SPEF
# The flat step times the routed block and writes its figures and the wrapper; the model step times the model
# in that wrapper with the same SDC and measurements, and compares.

set step $::env(CHECK_STEP)
set corner $::env(CHECK_CORNER)
set folder $::env(CHECK_DIR)
set limit_ps $::env(CHECK_LIMIT_PS)
file mkdir $folder

proc abort {message} {
    puts "FAIL $message"
    exit 1
}

# inputs
foreach name {CHECK_LEFS CHECK_LIBS CHECK_SDC} {
    foreach file $::env($name) {
        if {![file readable $file]} {
            abort "$name: cannot read $file"
        }
    }
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

if {$step eq "flat"} {
    foreach name {CHECK_DEF CHECK_SPEF} {
        if {![file readable $::env($name)]} {
            abort "$name: cannot read $::env($name)"
        }
    }
    read_def $::env(CHECK_DEF)

    # the wrapper holds one model instance with the block's ports, taken from the DEF
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
            dict lappend ports $bus [list $direction $index]
        } else {
            dict set ports $name [list [list $direction ""]]
        }
    }
    set declarations {}
    set connections {}
    foreach name [lsort [dict keys $ports]] {
        set bits [dict get $ports $name]
        set direction [lindex $bits 0 0]
        if {[lindex $bits 0 1] eq ""} {
            lappend declarations "  $direction $name;"
        } else {
            set indices [lmap bit $bits {lindex $bit 1}]
            set high [tcl::mathfunc::max {*}$indices]
            set low [tcl::mathfunc::min {*}$indices]
            if {$high - $low + 1 != [llength $indices]} {
                abort "bus $name has gaps"
            }
            lappend declarations "  $direction \[$high:$low\] $name;"
        }
        lappend connections "    .$name\($name\)"
    }
    set channel [open $folder/wrapper.v w]
    puts $channel "module cabac_top_wrapper ([join [lsort [dict keys $ports]] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  cabac_top block (\n[join $connections ",\n"]\n  );"
    puts $channel "endmodule"
    close $channel
} else {
    if {![file readable $folder/wrapper.v] || ![file readable $folder/flat_$corner.txt]} {
        abort "no flat measurement in $folder; run the flat step first"
    }
    read_verilog $folder/wrapper.v
    link_design cabac_top_wrapper
}

# the SDC less its port delays, and less current_design, which names the block and not the wrapper
set channel [open $::env(CHECK_SDC)]
set text [read $channel]
close $channel
set kept {}
foreach line [split $text \n] {
    if {[regexp {^(set_input_delay|set_output_delay|current_design|set_driving_cell)\M} $line]} {
        if {[string index $line end] eq "\\"} {
            abort "unparsed continued line in $::env(CHECK_SDC): $line"
        }
        continue
    }
    lappend kept $line
}
set channel [open $folder/check_${step}_$corner.sdc w]
puts $channel [join $kept \n]
close $channel
# loads before parasitics, since a load set after them is timed wrongly until they are read again
read_sdc $folder/check_${step}_$corner.sdc
if {$step eq "flat"} {
    read_spef $::env(CHECK_SPEF)
}
set_propagated_clock [all_clocks]

# ports by interface and clock
set interfaces {s_axis_* clk se_* clk ahb_* hclk}
set inputs {}
set outputs {}
foreach {pattern clock} $interfaces {
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            lappend inputs $name $clock
        } else {
            lappend outputs $name $clock
        }
    }
}
if {![llength $inputs] || ![llength $outputs]} {
    abort "no s_axis_*, se_* or ahb_* ports found"
}

# the worst path end of a search, or nothing where none is constrained
proc worst_end {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} continue
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}
proc in_ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

set measured {}

# setup and hold slack of each input arriving at its clock's edge
foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $inputs {
    foreach {side quantity} {max setup min hold} {
        set path_end [worst_end -from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
        dict set measured "$quantity $port $clock" [if {$path_end eq ""} {list none} {in_ns [$path_end slack]}]
    }
}

# latest and earliest clock-to-output of each output at its SDC load
foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
    foreach {side quantity} {max output_max min output_min} {
        set path_end [worst_end -from [get_clocks $clock] -to [get_ports $port] -path_delay $side]
        dict set measured "$quantity $port $clock" [if {$path_end eq ""} {list none} {in_ns [$path_end data_arrival_time]}]
    }
}

# insertion delay of each clock, rising edges, as the timer's latency report gives it; the model's latency is
# nominal, so the 5% derates of the constraints are taken off first on both sides
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock {clk hclk} {
    with_output_to_variable report [list report_clock_latency -clocks $clock -include_internal_latency -digits 4]
    set section ""
    set found 0
    foreach line [split $report \n] {
        if {[regexp {^\s*(rise|fall) -> (rise|fall)} $line -> from to]} {
            set section $from$to
        } elseif {$section eq "riserise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
            dict set measured "insertion_min $clock $clock" [format %.4f $low]
            dict set measured "insertion_max $clock $clock" [format %.4f $high]
            set found 1
        }
    }
    if {!$found} {
        puts $report
        abort "no rise latency line in the latency report of $clock"
    }
}

if {$step eq "flat"} {
    set channel [open $folder/flat_$corner.txt w]
    dict for {key value} $measured {
        puts $channel "$key $value"
    }
    close $channel
    puts "flat $corner: [dict size $measured] values written to $folder/flat_$corner.txt"
    exit 0
}

# the flat figures
set flat {}
set channel [open $folder/flat_$corner.txt]
while {[gets $channel line] >= 0} {
    if {[scan $line "%s %s %s %s" quantity port clock value] != 4} {
        abort "unparsed line in flat_$corner.txt: $line"
    }
    dict set flat "$quantity $port $clock" $value
}
close $channel
if {[lsort [dict keys $flat]] ne [lsort [dict keys $measured]]} {
    abort "the flat and model steps measured different items"
}

# a positive difference favours the model: more slack, a later earliest output, an earlier latest output
set sign {setup 1 hold 1 output_max -1 output_min 1 insertion_min 1 insertion_max -1}
set rows {}
set misses {}
dict for {key model_value} $measured {
    lassign $key quantity port clock
    set flat_value [dict get $flat $key]
    if {$flat_value eq "none" && $model_value eq "none"} {
        set difference ""
        set verdict "none"
    } elseif {$flat_value eq "none" || $model_value eq "none"} {
        set difference ""
        set verdict "MISS"
    } else {
        set difference [format %.1f [expr {[dict get $sign $quantity] * ($model_value - $flat_value) * 1000.0}]]
        set verdict [expr {abs($difference) > $limit_ps ? "MISS" : "ok"}]
    }
    lappend rows [list $quantity $port $clock $model_value $flat_value $difference $verdict]
    if {$verdict eq "MISS"} {
        lappend misses [lindex $rows end]
    }
}

set table $folder/timing_model_$corner.txt
set channel [open $table w]
puts $channel [format "%-13s %-18s %-5s %10s %10s %8s  %s" quantity port clock "model ns" "flat ns" "diff ps" verdict]
foreach row $rows {
    puts $channel [format "%-13s %-18s %-5s %10s %10s %8s  %s" {*}$row]
}
close $channel

# summary by quantity: the largest difference either way
puts "timing model $corner against flat timing, limit $limit_ps ps"
puts [format "%-13s %6s %12s %12s" quantity items "largest +ps" "largest -ps"]
foreach quantity {setup hold output_max output_min insertion_min insertion_max} {
    set count 0
    set high 0.0
    set low 0.0
    foreach row $rows {
        if {[lindex $row 0] ne $quantity} continue
        incr count
        set difference [lindex $row 5]
        if {$difference eq ""} continue
        set high [expr {max($high, $difference)}]
        set low [expr {min($low, $difference)}]
    }
    puts [format "%-13s %6d %12.1f %12.1f" $quantity $count $high $low]
}
foreach row $misses {
    lassign $row quantity port clock model_value flat_value difference
    set text [expr {$difference eq "" ? "a path on one side only" : "diff $difference ps"}]
    puts [format "MISS %-13s %-18s %-5s model %s flat %s %s" $quantity $port $clock $model_value $flat_value $text]
}
puts "table: $table"
if {[llength $misses]} {
    puts "timing model check $corner: FAIL ([llength $misses] of [llength $rows] beyond $limit_ps ps)"
    exit 1
}
puts "timing model check $corner: PASS ([llength $rows] items within $limit_ps ps)"
exit 0
