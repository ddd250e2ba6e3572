# Lock manager block settings, read by every stage

set design lock_manager
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow/lock_manager"}]
set report_dir $build_dir/reports
set kit_dir $build_dir/kit
set signoff_dir build/signoff/$design

# Kit
set pdk $::env(PDK_ROOT)/sky130A
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set cell_gds $platform/gds/sky130_fd_sc_hd.gds
set site unithd
set corners {slow ss_100C_1v60 fast ff_n40C_1v95 typical tt_025C_1v80}
proc cell_lib {corner} {
    return $::pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}

# SRAM macros. They have a typical view only, which serves every corner.
set macro_dir $pdk/libs.ref/sky130_sram_macros
set macros {
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_2kbyte_1rw1r_32x512_8
}
proc macro_lib {macro} {
    return $::kit_dir/$macro.lib
}
proc macro_lef {macro} {
    return $::kit_dir/$macro.lef
}

# Cells the platform bars everywhere: probes and low-power cells
set dont_use {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__probec_*
    sky130_fd_sc_hd__lpflow_*
}

# Synthesis also leaves out scan flops, which the flow swaps in itself, and
# enable flops, whose scan twins are slow. Clock gates come from the RTL.
set synth_dont_use {
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__sdlclkp_*
}
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Synthesis
set synth_corner ss_100C_1v60
set synth_period_ps 10000

# Floorplan. The outer strips hold the macros' write-port drivers, and the
# south one the register block as well. A channel between two macros carries
# the write-port wires of both (about 90 nets) beside 30 um of rows.
set aspect 1.6
set utilization 0.46
set core_margin 10.0
set north_strip 110.0
set south_strip 170.0
set macro_halo 10.0
set macro_channel 50.0
set pin_layer_horizontal met3
set pin_layer_vertical met2
set power_net VDD
set ground_net VSS

# Wire estimates per layer (kilohm and pF per um, and kilohm per cut), from
# the platform's correlation of placement estimates with extraction
set layer_rc {
    met1 8.929e-04 1.72375e-04
    met2 8.929e-04 1.36233e-04
    met3 1.567e-04 2.14962e-04
    met4 1.567e-04 1.48128e-04
    met5 1.781e-05 1.54087e-04
}
set via_rc {
    mcon 9.249146e-03
    via 4.5e-03
    via2 3.368786e-03
    via3 0.376635e-03
    via4 0.00580e-03
}

# Clock trees
set clock_ports {lk_clk hclk}
set clock_leaf_limit 24
set clock_leaf_span 100
set clock_gated_span 200
set clock_branch_limit 8
set clock_branch_span 500
set clock_match_tolerance 0.02
set clock_delay_cells {
    sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__clkdlybuf4s50_2
}

# Routing. Global routing keeps part of each layer free for the detailed
# router: most of met1 under the cell pins and rails, less higher up.
set signal_layers met1-met4
set clock_layers met3-met4
set top_supply_layer met5
set route_adjustments {met1 0.45 met2 0.35 met3 0.15 met4 0.15}
# While the trunks are routed, met1 and met2 stay open only within this
# distance (um) of a trunk pin. With 0.8 um the trunks of run r23 found room
# for every via stack, with no router marker.
set trunk_window 0.8
# A pin longer than this (um) on an axis opens a window only over its middle,
# so that no met1 or met2 run along a pin outgrows the 5 um of pin access.
set trunk_pin_span 2.0
set trunk_blocked_layers {met1 met2}
# Windows of two trunk pins stop short of the midline between the pins, with
# a blocked strip between them, but leave at least the last
# figure round every pin for the contact's met1 pad (run r23: 0.3 left four
# exceptions, 0.2 one, none at all left 67 router markers).
set trunk_separation 0.2
set trunk_window_least 0.2
# The trunks stage routes every trunk again if one has a stretch off met3 and
# met4 longer than this (um), or one that touches no pin of the trunk: the
# 5 um of pin access that the clock-net report allows.
set trunk_access_length 5.0
# Room (um) round a stretch away from any pin that later routes of the
# trunks stage keep clear on its layer
set trunk_stray_room 0.5
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 50
set routed_antenna_margin 10
set antenna_rounds 3
set repair_slew_margin 50
set repair_cap_margin 20
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}

# Scan: seven chains on lk_clk and one on hclk, in port order. Within a
# chain the flops are taken in rows of this height (um), alternately
# west to east and back.
set scan_chains {lk_clk 7 hclk 1}
set scan_enable scan_en
set scan_row_band 100.0

# Placement and repair
set place_density 0.60
set port_buffer sky130_fd_sc_hd__buf_4
set scan_mode_buffer sky130_fd_sc_hd__buf_16
set setup_margin 0.05
set hold_margin 0.05
set route_setup_margin 0.3

# Buffers beside the SRAM inputs. A buf_6 input has 0.495 um2 of gate, eight
# times an SRAM pin's, so the long wire to it keeps within the antenna ratio.
set macro_input_buffer sky130_fd_sc_hd__buf_6
set macro_input_reach 50.0
