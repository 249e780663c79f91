# Bassoon-NVT flow settings

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# design and kit
set design_name bassoon_nvt
set build_dir [setting BUILD_DIR build/$design_name]
set kit_dir [setting KIT_DIR build/kit]
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir [setting CELL_LIB_DIR $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib]
set tech_lef [setting TECH_LEF $platform_dir/lef/sky130_fd_sc_hd.tlef]
set layer_rc [setting LAYER_RC $platform_dir/setRC.tcl]
set rcx_rules [setting RCX_RULES $platform_dir/rcx_patterns.rules]
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set threads [setting THREADS 8]

# synthesis
set taps [setting TAPS 1]
set dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set synth_dont_use {
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbbn_*
}
set abc_driver sky130_fd_sc_hd__buf_1
set abc_load_ff 5
set tie_cell sky130_fd_sc_hd__conb_1

# floorplan
# The outline is fixed at RTL freeze (doc/plan.rst, "Floorplan").
set die_width 3236.32
set die_height 2030.08
set core_utilization 0.46
set core_aspect 1.6
set die_margin 10.0
set macro_spacing 60.0
set edge_channel 60.0
set macro_halo 10.0
set macro_top_pitch 6.9
set macro_top_offset 0.3
set llr_band 300.0
set llr_pin_pitch 1.36
set horizontal_pin_layer met3
set vertical_pin_layer met2
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# scan
set scan_chains 8
set pclk_chain 7

# power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 54.28
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# placement
set port_buffer_cell sky130_fd_sc_hd__buf_4
set fanout_limit 32
set place_density 0.55
set reweight_overflow 30
set setup_margin 0.05
set hold_margin 0.05
set max_repair_utilization 70
