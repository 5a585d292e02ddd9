# Mimas-WDF flow settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set site asap7sc7p5t
set thread_count 8

# Standard cells by threshold voltage
set cell_lefs {}
set slow_libs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    set vt [string map {R RVT L LVT S SLVT} $tag]
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

# Synthesis
set clock_period_ps 888.8
set flop_cell DFFHQNx1_ASAP7_75t_R
set clock_gate_cell ICGx1_ASAP7_75t_R
# A gate for fewer flops costs more area than the enable multiplexers it replaces
set clock_gate_min_flops 4
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set pass_buffer {BUFx2_ASAP7_75t_R A Y}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL*}

# Floorplan
set core_utilization 0.54
set aspect_ratio 1.2
set core_margin 4.32
set keepout_fraction 0.25
set macro_halo 1.0
set macro_pin_gap 6.0
set bank_channel 12.0
set group_gap 4.0
set west_strip 20.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 10.0
set macro_m5_pitch 4.0
# M8 and M9 at the deck's widest (2 um), 1.125 um apart where wide straps need 1 um
set mesh_width 2.0
set m8_pitch 6.25
set bump_pitch 50.0
set bump_size 16.0
set m9_pitch [expr {$bump_pitch / 8.0}]
# Cut rows of each M5 to M8 stack: 8 rows at 0.08 um keep its M6 piece 0.61 um wide, within M6.W.2 (0.64 um)
set stack_rows 8
# Core grid clearance around macros: at the 1 um placement halo, pdngen leaves the rails of the
# row next to a macro without vias to M5
set grid_halo 0.5

# Placement
set place_density 0.62
set place_timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 0}]
set min_routing_layer M2
set max_routing_layer M7
set scan_chain_count 16
set scan_flop_cell SDFHx1_ASAP7_75t_R
set lockup_cell DLLx1_ASAP7_75t_R
set scan_exclude {^u_reset_sync_ ^u_tap\.}
set sync_first_stage {_sync\.first_stage_reg$}
set port_buffer BUFx2_ASAP7_75t_R
set edge_registers {west_ready_reg rsp_ready}
set repair_slew_margin 20
set repair_cap_margin 20

# Clock tree and routing
set hold_margin 10
set clock_gate_group 24
set clock_gate_span 20
set clock_gate_small 8
set clock_gate_small_cell ICGx2_ASAP7_75t_L
set clock_gate_large_cell ICGx4_ASAP7_75t_L
set clock_mux_cell AO22x2_ASAP7_75t_L
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_buffer_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_leaf_size 16
set clock_leaf_diameter 40
set macro_clock_cell BUFx24_ASAP7_75t_L
set macro_clock_lead 40
set clock_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set gate_size_tolerance 8
set gate_slew_limit 55
set clock_input_cell BUFx24_ASAP7_75t_L
set trunk_balance_step 25
set port_balance_limit 30
# A port register group later than this on the placement estimate gets its clock gate one level up. The routed
# wires put the latest groups about 14 ps further from the mean than the estimate did (18.2 ps on the estimate,
# 32.5 ps routed for the West-edge gate copy of u_intake.command_data[75..90]), while the earliest moved by about
# 1 ps, so late groups are taken at 15 ps and early ones still at 30 ps.
set port_balance_late_limit 15
set gate_balance_limit 25
set gate_balance_buffer BUFx2_ASAP7_75t_R
set gate_balance_step 20
set port_balance_buffer BUFx2_ASAP7_75t_R
set port_balance_ports {^(rsp|cmd|desc|drain|cpl)_}
set route_adjustment 0.25
set route_iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 100}]
set route_allow_congestion [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] ? $::env(ROUTE_ALLOW_CONGESTION) : 0}]
set route_threads 12
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
# Hold repair is single-threaded and slow at this size; REPAIR_HOLD=0 routes without it
set repair_hold [expr {[info exists ::env(REPAIR_HOLD)] ? $::env(REPAIR_HOLD) : 1}]
