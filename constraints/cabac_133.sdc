# Constraints of the 133 MHz speed grade (variant grade133, configuration cabac-133): those of releases 1.0 to 1.3
# with the core period of 7.5 ns in the functional mode and the flow, and the crossing and rst_n bounds of one
# core period (7.5 ns) in both modes. The grade adds no exception of its own.
source /opt/signoff/sdc.tcl

# sign-off names the mode; the flow reads this file without one
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "cabac_133.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set clk_period 40.0
    set hclk_period 40.0
} else {
    set clk_period 7.5
    set hclk_period 13.333
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port electrical
set slice_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid}]
set slice_outputs [get_ports {s_axis_tready s_axis_room[*]}]
set element_inputs [get_ports se_ready]
set element_outputs [get_ports {se_data[*] se_valid}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_reset [get_ports hresetn]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_inputs [get_ports {scan_in[7]}]
set fabric_scan_outputs [get_ports {scan_out[7]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
if {$mode eq "shift"} {
    set_load 0.030 [all_outputs]
} else {
    set_load 0.050 $slice_outputs
    set_load 0.015 $element_outputs
    set_load 0.030 $ahb_outputs
    set_load 0.030 [get_ports {scan_out[*]}]
}

# the flow repairs against nominal wire values, and sign-off's slow corner extracts 12% more capacitance,
# so the flow keeps that share of the cells' 300 fF output limit in hand
if {$mode eq "flow"} {
    set_max_capacitance 0.26 [current_design]
}

# test controls
if {$mode eq "func"} {
    # scan shift is off in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # reset synchronizers are in use in functional operation
    set_case_analysis 0 [get_ports test_mode]
    # the tester holds the scan inputs low in functional operation
    set_case_analysis 0 [get_ports {scan_in[*]}]
} elseif {$mode eq "shift"} {
    # every scan flop takes its scan input while the chains shift
    set_case_analysis 1 [get_ports scan_en]
    # the tester drives the resets past their synchronizers
    set_case_analysis 1 [get_ports test_mode]
}

# port delays count from the mean clock arrival at the registers
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

if {$mode eq "shift"} {
    # every port toggles at the tester's pace, a quarter of the shift period
    foreach {ports clock} [list $slice_inputs $core_clock $element_inputs $core_clock $core_scan_inputs $core_clock \
                               $ahb_inputs $fabric_clock $fabric_reset $fabric_clock $fabric_scan_inputs $fabric_clock] {
        set_input_delay {*}$clock -max 10.0 $ports
        set_input_delay {*}$clock -min 0.0 $ports
    }
    foreach {ports clock} [list $slice_outputs $core_clock $element_outputs $core_clock $core_scan_outputs $core_clock \
                               $ahb_outputs $fabric_clock $fabric_scan_outputs $fabric_clock] {
        set_output_delay {*}$clock -max 10.0 $ports
        set_output_delay {*}$clock -min 0.0 $ports
    }
} else {
    # slice data
    set_input_delay {*}$core_clock -max 3.3 $slice_inputs
    set_input_delay {*}$core_clock -min 0.0 $slice_inputs
    set_output_delay {*}$core_clock -max 3.3 $slice_outputs
    set_output_delay {*}$core_clock -min 0.0 $slice_outputs

    # syntax elements
    set_input_delay {*}$core_clock -max 2.9 $element_inputs
    set_input_delay {*}$core_clock -min 0.0 $element_inputs
    set_output_delay {*}$core_clock -max 2.9 $element_outputs
    set_output_delay {*}$core_clock -min 0.0 $element_outputs

    # ahb-lite
    set_input_delay {*}$fabric_clock -max 7.3 $ahb_inputs
    set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs
    set_output_delay {*}$fabric_clock -max 7.3 $ahb_outputs
    set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs

    # hresetn is released on an hclk edge by the fabric, as AHB-Lite requires, so its release is timed
    # as recovery and removal into the AHB slave with the bus budget
    set_input_delay {*}$fabric_clock -max 7.3 $fabric_reset
    set_input_delay {*}$fabric_clock -min 0.0 $fabric_reset
}

if {$mode eq "flow"} {
    # scan ports get the shift budget's share of the functional period, so that repair sees the chain ends at
    # both edges while scan_en is free
    foreach {inputs outputs clock period} [list $core_scan_inputs $core_scan_outputs $core_clock $clk_period \
                                               $fabric_scan_inputs $fabric_scan_outputs $fabric_clock $hclk_period] {
        set_input_delay {*}$clock -max [expr {0.25 * $period}] $inputs
        set_input_delay {*}$clock -min 0.0 $inputs
        set_output_delay {*}$clock -max [expr {0.25 * $period}] $outputs
        set_output_delay {*}$clock -min 0.0 $outputs
    }

    # the test controls are held by case analysis in both sign-off modes; while they are free here, a delay
    # at the clock edge gives repair their trees to build
    set_input_delay {*}$core_clock 0.0 [get_ports {scan_en test_mode}]
}

# clock domain crossings
# every crossing between clk and hclk is a request/acknowledge handshake through sync_cell, with its data held
# in registers that do not change until the request has been synchronized; one core period bounds each wire
# so that the data settles before the second synchronizer stage samples the request
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# a crossing has no hold relation, since the clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# asynchronous core reset
# rst_n counts from the core clock, though only the bound below times it
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
# rst_n is asserted and released at any time, and released through reset_sync (or the tester in
# test_mode); one core period bounds the wire to every register that it clears
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous assertion has no hold relation to the clock
set_false_path -hold -from [get_ports rst_n]
