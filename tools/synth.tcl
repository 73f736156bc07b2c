# every input comes from the make include through the environment
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set out $::env(SYNTH_OUT_DIR)

set_thread_count $::env(NUM_CORES)

# libraries
# the standard cells come first, because the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
}

# cells
# scan flops come in after the floorplan, and the clock gates only where the RTL places them
set_dont_use -quiet {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers
# every register of the RTL stays under its own name, so that sign-off's register checks pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(DESIGN_NAME) {*}$::env(SYNTH_RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_estimate -path_count 20 > $out/synth_estimate.txt
write_netlist $out/$::env(DESIGN_NAME).v
