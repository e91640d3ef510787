# Naryn-SPO flow settings

# Design and folders
set design naryn_spo
set root [file normalize [file dirname [file dirname [info script]]]]
set build [file normalize [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build/naryn_spo"}]]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
if {[info exists ::env(RTL_FILES)]} {
    set rtl_files $::env(RTL_FILES)
} else {
    set rtl_files [lsort [glob $root/rtl/*.sv]]
}

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Return the slow-corner Liberty files of one threshold flavour (R, L or SL)
proc slow_libs {vt} {
    global lib_dir
    return [list \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}

# Macros
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
    lappend macro_lefs $lef_dir/$master.lef
}

# Constraints
set sdc_func $root/constraints/naryn_spo_func.sdc
set clock_period 1004

# Synthesis
set synth_vts {R L}
set flop_vt R
set abc_delay_target $clock_period
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1* DHLx* DLLx*}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_cell {BUFx2_ASAP7_75t_R A Y}
set units {u_candidate_buffer g_engine u_survivor_store u_traceback u_output_packer u_registers}

# Floorplan
# The outline is fixed at RTL freeze (the plan, section Floorplan, gives its
# derivation): a core of 280.314 x 175.23 um inside a margin of 2.16 um. The
# floorplan stops when the netlist needs more than the utilization limit.
set core_width 280.314
set core_height 175.23
set die_margin 2.16
set die_width 284.634
set die_height 179.55
set utilization_limit 0.60
# Targets of the outline, which the own outline check judges
set aspect_ratio 1.6
set utilization 0.54
set scan_area_per_flop 0.073
set macro_halo 2.0
set macro_channel 12.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Pins by edge, from the south or west end
# The ready and valid pins sit at the south end, nearest rst_n, because the
# outputs among them are gated by the raw reset.
set west_pins {cand_valid cand_ready cand_cu_last cand_group_last cand_data*}
set east_pins {dec_valid dec_ready dec_last dec_data*}
set south_pins {s_axi_* clk aclk rst_n aresetn scan_en scan_in* scan_out*}

# Macro row along the north edge, west to east
# Each pair faces across a channel, with the west macro mirrored so that its
# pins face east. The decision SRAMs stand one above the other at the east end.
set macro_pairs {{c0 c1} {c2 c3} {s0 s1}}
set macro_stack {d0 d1}
set stack_orientation R0
set macro_kinds {
    c0 fakeram7_256x256 c1 fakeram7_256x256 c2 fakeram7_256x256 c3 fakeram7_256x256
    s0 fakeram_256x128 s1 fakeram_256x128
    d0 fakeram_256x64 d1 fakeram_256x64
}

# Routing layers
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7
set reserved_layer M7
set reserved_track_step 3

# Hand-off timing models
# The late and early models of each corner may differ from the block's
# derated timing at the compared ports by this much (ps).
set model_tolerance 2.0

# Scan
set scan_enable_port scan_en
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Power grid
set supply_layer M7
# A supply wire every 42 M7 tracks (2.688 um) for each rail; see the plan,
# section Power grid, for the drop that it leaves.
set supply_pitch_tracks 42

# Placement
set place_density 0.62
set dont_use_repair {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set slvt_cells {*_ASAP7_75t_SL}
# The kit's hold delay cells, which the *xp* pattern bars elsewhere, serve
# hold repair in RVT
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Repair margins at global route, in percent of the limits and in ps
set route_slew_margin 15
set route_cap_margin 15
set route_hold_margin 12

# Targets after routing
# The ECO and the leakage recovery keep signal slews 5% under the kit's
# 320 ps limit and hold 5 ps above zero at every corner, so that a rebuild
# that routes a little differently still passes, and a chip top timed flat
# keeps the hold margin that the integration notes count on.
set slew_target [expr {0.95 * 320}]
set hold_target 5.0
