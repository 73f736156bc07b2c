set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}
proc abort {message} {
    puts "FAIL $message"
    puts "reset domain check: FAIL (not run)"
    exit 1
}

# allowed reset sources by domain
set allowed {clk {rst_n test_mode scan_en} hclk {hresetn test_mode scan_en}}

# design
foreach name {RDC_NETLIST RDC_LEFS RDC_LIBS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        abort "$name is not set"
    }
}
set netlist $::env(RDC_NETLIST)
set top [expr {[info exists ::env(RDC_TOP)] && $::env(RDC_TOP) ne "" ? $::env(RDC_TOP) : "cabac_top"}]
foreach file [concat $::env(RDC_LEFS) $::env(RDC_LIBS) [list $netlist]] {
    if {![file isfile $file] || ![file readable $file]} {
        abort "cannot read $file"
    }
}
if {[catch {
    foreach lef $::env(RDC_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(RDC_LIBS) {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $top
} message]} {
    abort "reading $netlist: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    abort "no design after linking $top"
}
set started [clock milliseconds]

# cell models from the liberty timing arcs
# a pin with a clear or preset arc (Reg Set/Clr) is an asynchronous clear or set, and the pin names
# RESET_B and SET_B only cross-check this
proc cell_model {master} {
    global models
    if {[info exists models($master)]} {
        return $models($master)
    }
    set through {}
    set async {}
    set clocked {}
    set constant {}
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne ""} {
        foreach arcs [$cell timing_arc_sets] {
            set from [[$arcs from] bus_name]
            set to [[$arcs to] bus_name]
            switch -- [$arcs role] {
                "combinational" - "tristate enable" - "tristate disable" {
                    dict lappend through $to $from
                }
                "Reg Set/Clr" {
                    dict lappend async $to $from
                }
                "Reg Clk to Q" - "Latch En to Q" {
                    dict lappend clocked $to $from
                }
            }
        }
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port function] in {0 1}} {
                dict set constant [$port bus_name] [$port function]
            }
        }
        $ports finish
    }
    set models($master) [dict create liberty [expr {$cell ne ""}] through $through async $async \
                             clocked $clocked constant $constant]
    return $models($master)
}

proc drivers {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
            lappend found [list pin $iterm]
        }
    }
    return $found
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc merge {first second} {
    set result {}
    foreach a $first b $second {
        lappend result [lsort -unique [concat $a $b]]
    }
    return $result
}

# clock sources
# a clock gate passes only CLK, since its enable has no arc to GCLK
proc clock_sources {net} {
    global clock_memo
    set id [$net getId]
    if {[info exists clock_memo($id)]} {
        if {$clock_memo($id) eq "open"} {
            return [list {} [list "loop at net [$net getName]"]]
        }
        return $clock_memo($id)
    }
    set clock_memo($id) open
    set result {{} {}}
    set found [drivers $net]
    if {[llength $found] != 1} {
        set result [merge $result [list {} [list "net [$net getName] has [llength $found] drivers"]]]
    }
    foreach driver $found {
        lassign $driver kind object
        if {$kind eq "port"} {
            set result [merge $result [list [list $object] {}]]
            continue
        }
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        set master [[$inst getMaster] getName]
        set model [cell_model $master]
        if {[dict exists $model clocked $pin]} {
            set result [merge $result [list {} [list "clock made by sequential cell [$inst getName]"]]]
        } elseif {[dict exists $model through $pin]} {
            foreach input [lsort -unique [dict get $model through $pin]] {
                set input_net [pin_net $inst $input]
                if {$input_net eq "NULL"} {
                    set result [merge $result [list {} [list "[$inst getName]/$input is unconnected"]]]
                } else {
                    set result [merge $result [clock_sources $input_net]]
                }
            }
        } else {
            set result [merge $result [list {} [list "no clock path through [$inst getName]/$pin ($master)"]]]
        }
    }
    set clock_memo($id) $result
    return $result
}

# clock domain of a sequential cell
proc domain_of {inst} {
    global domain_memo allowed
    set name [$inst getName]
    if {[info exists domain_memo($name)]} {
        return $domain_memo($name)
    }
    set model [cell_model [[$inst getMaster] getName]]
    set result {{} {}}
    foreach input [lsort -unique [concat {*}[dict values [dict get $model clocked]]]] {
        set net [pin_net $inst $input]
        if {$net eq "NULL"} {
            set result [merge $result [list {} [list "clock pin $input is unconnected"]]]
        } else {
            set result [merge $result [clock_sources $net]]
        }
    }
    lassign $result ports faults
    if {![llength $faults] && [llength $ports] == 1 && [dict exists $allowed $ports]} {
        set domain_memo($name) [list $ports {}]
    } else {
        if {![llength $faults]} {
            set faults [list "clocked from ports '[join $ports]'"]
        }
        set domain_memo($name) [list unknown $faults]
    }
    return $domain_memo($name)
}

proc clock_tied {inst} {
    set model [cell_model [[$inst getMaster] getName]]
    foreach input [lsort -unique [concat {*}[dict values [dict get $model clocked]]]] {
        set net [pin_net $inst $input]
        if {$net eq "NULL"} {
            return 0
        }
        set found [drivers $net]
        if {[llength $found] != 1 || [lindex $found 0 0] eq "port"
            || ![string match sg13g2_tie* [[[[lindex $found 0 1] getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# asynchronous reset sources
# at a flop output the walk follows only that flop's own clear and set pins, never its data pin
proc reset_sources {net} {
    global reset_memo
    set id [$net getId]
    if {[info exists reset_memo($id)]} {
        if {$reset_memo($id) eq "open"} {
            return [list {} {} [list "loop at net [$net getName]"]]
        }
        return $reset_memo($id)
    }
    set reset_memo($id) open
    set result {{} {} {}}
    set found [drivers $net]
    if {[llength $found] != 1} {
        set result [merge $result [list {} {} [list "net [$net getName] has [llength $found] drivers"]]]
    }
    foreach driver $found {
        lassign $driver kind object
        if {$kind eq "port"} {
            set result [merge $result [list [list $object] {} {}]]
            continue
        }
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        set master [[$inst getMaster] getName]
        set model [cell_model $master]
        set inputs {}
        if {![dict get $model liberty]} {
            set result [merge $result [list {} {} [list "no timing model for [$inst getName] ($master)"]]]
        } elseif {[dict exists $model constant $pin]} {
            continue
        } elseif {[dict exists $model clocked $pin]} {
            lassign [domain_of $inst] domain
            set result [merge $result [list {} [list [list [$inst getName] $domain]] {}]]
            if {[dict exists $model async $pin]} {
                set inputs [dict get $model async $pin]
            }
        } elseif {[dict exists $model through $pin]} {
            set inputs [dict get $model through $pin]
        } else {
            set result [merge $result [list {} {} [list "no path through [$inst getName]/$pin ($master)"]]]
        }
        foreach input [lsort -unique $inputs] {
            set input_net [pin_net $inst $input]
            if {$input_net eq "NULL"} {
                set result [merge $result [list {} {} [list "[$inst getName]/$input is unconnected"]]]
            } else {
                set result [merge $result [reset_sources $input_net]]
            }
        }
    }
    set reset_memo($id) $result
    return $result
}

# report names without the database escapes
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc prefix_of {name} {
    if {[regexp {^(.*)\.[^.]+$} $name -> prefix]} {
        return $prefix
    }
    return "(top)"
}

# flops with an asynchronous clear or set
set instances [$block getInsts]
set flops {}
set async_masters {}
set untimed {}
foreach inst $instances {
    set master [$inst getMaster]
    set model [cell_model [$master getName]]
    if {![dict get $model liberty]} {
        dict incr untimed [$master getName]
        continue
    }
    set pins [lsort -unique [concat {*}[dict values [dict get $model async]]]]
    foreach name {RESET_B SET_B} {
        if {[$master findMTerm $name] ne "NULL" && $name ni $pins} {
            fail "[$master getName] has a $name pin without a clear or preset arc"
        }
    }
    if {[llength $pins]} {
        lappend flops [list $inst $pins]
        dict set async_masters [$master getName] [join $pins]
    }
}
puts "netlist $netlist"
puts "cells [llength $instances], flops with an asynchronous clear or set [llength $flops]"
foreach master [lsort [dict keys $async_masters]] {
    puts "  $master ([dict get $async_masters $master])"
}
foreach master [lsort [dict keys $untimed]] {
    puts "note: [dict get $untimed $master] cells of $master have no timing model and are not walked"
}

# the rule, flop by flop
set counts {clk 0 hclk 0 unknown 0}
set reset_nets {}
set classes {}
set tied 0
set held 0
set violations {}
foreach entry $flops {
    lassign $entry inst pins
    set name [plain [$inst getName]]
    # a flop whose clock is held by a tie cell (a spare) belongs to no domain, and its clear must be tied off too
    if {[clock_tied $inst]} {
        set result {{} {} {}}
        foreach pin $pins {
            set net [pin_net $inst $pin]
            if {$net ne "NULL"} {
                set result [merge $result [reset_sources $net]]
            }
        }
        lassign $result ports met faults
        if {[llength $ports] || [llength $met] || [llength $faults]} {
            fail "flop $name has its clock tied off but a clear from [plain [join [concat $ports $met $faults] {, }]]"
        }
        incr held
        continue
    }
    lassign [domain_of $inst] domain reasons
    dict incr counts $domain
    if {$domain eq "unknown"} {
        fail "flop $name has no known clock domain: [plain [join $reasons {; }]]"
        continue
    }

    set result {{} {} {}}
    set nets {}
    foreach pin $pins {
        set net [pin_net $inst $pin]
        if {$net eq "NULL"} {
            set result [merge $result [list {} {} [list "$pin is unconnected"]]]
        } else {
            lappend nets [$net getName]
            set result [merge $result [reset_sources $net]]
        }
    }
    lassign $result ports met faults
    if {[llength $faults]} {
        fail "flop $name: reset cannot be traced: [plain [join [lrange $faults 0 4] {; }]]"
        continue
    }
    if {![llength $ports] && ![llength $met]} {
        incr tied
        continue
    }
    foreach net $nets {
        dict set reset_nets $net 1
    }

    set foreign_ports {}
    foreach port $ports {
        if {$port ni [dict get $allowed $domain]} {
            lappend foreign_ports $port
        }
    }
    set foreign_flops {}
    set met_domains {}
    foreach pair $met {
        lassign $pair other other_domain
        lappend met_domains $other_domain
        if {$other_domain ne $domain} {
            lappend foreign_flops "[plain $other] ($other_domain)"
        }
    }
    dict incr classes [list $domain [join $ports] [join [lsort -unique $met_domains]]]
    if {[llength $foreign_ports] || [llength $foreign_flops]} {
        set detail "$domain flop"
        if {[llength $foreign_ports]} {
            append detail ", ports [join $foreign_ports]"
        }
        if {[llength $foreign_flops]} {
            append detail ", through [join $foreign_flops {, }]"
        }
        dict lappend violations [prefix_of $name] [list $name $detail]
    }
}

# summary
puts "flops by domain: clk [dict get $counts clk], hclk [dict get $counts hclk], unknown [dict get $counts unknown], clock tied off $held"
puts "distinct reset nets [dict size $reset_nets], and $tied flops with the clear or set tied off"
puts "reset sources:"
foreach class [lsort [dict keys $classes]] {
    lassign $class domain ports domains
    set through [expr {$domains eq "" ? "no flops" : "$domains flops"}]
    if {$ports eq ""} {
        set ports none
    }
    puts [format "  %-5s %6d flops  ports %-32s through %s" $domain [dict get $classes $class] $ports $through]
}
foreach domain {clk hclk} {
    if {[dict get $counts $domain] == 0} {
        fail "no $domain flop with an asynchronous clear or set was found"
    }
}

set total 0
foreach prefix [lsort [dict keys $violations]] {
    set list [dict get $violations $prefix]
    incr total [llength $list]
    puts "violations in $prefix: [llength $list]"
    foreach item $list {
        lassign $item name detail
        puts "  $name: $detail"
    }
}
if {$total} {
    fail "$total flops are cleared or set from another domain"
}
puts "walk took [expr {([clock milliseconds] - $started) / 1000.0}] s"

if {$failures} {
    puts "reset domain check: FAIL ($failures)"
    exit 1
}
puts "reset domain check: PASS"
exit 0
