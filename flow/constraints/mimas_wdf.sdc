# Mimas-WDF constraints, in ps and fF
# A mode file sets mode to func, tap, mbist, shift, capture or flow and sources this one.
source /opt/signoff/sdc.tcl
set core_period 888.8
set ring_period 4000.0
set test_period 10000.0
set functional [expr {$mode in {func tap mbist flow}}]

# Clocks
if {$functional} {
    create_clock -name clk -period $core_period [get_ports clk]
    create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
}
create_clock -name tck -period $test_period [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
switch $mode {
    func {
        # Functional clocks on every domain
        set_case_analysis 0 [get_ports test_mode]
        # No scan shift
        set_case_analysis 0 [get_ports scan_en]
        # TAP held in reset
        set_case_analysis 0 [get_ports trst_n]
    }
    tap - mbist {
        # Functional clocks on every domain
        set_case_analysis 0 [get_ports test_mode]
        # No scan shift
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Every flop on tck through the clock muxes
        set_case_analysis 1 [get_ports test_mode]
        # Scan inputs selected
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Every flop on tck through the clock muxes
        set_case_analysis 1 [get_ports test_mode]
        # scan_en is left free: the tester switches it between the last shift edge and the capture edge, so its
        # paths to the scan flops' and clock gates' SE pins are timed here from tck with its 40% budget, and the
        # functional inputs of the scan flops are timed beside their scan inputs
    }
}

# MBIST multiplexers follow the start registers, which select a group.
# Outside mbist mode they rest on the functional side (start low, QN high).
set start_pins [get_pins {u_registers.start0_reg/QN u_registers.start1_reg/QN}]
if {$mode in {func tap}} {
    # MBIST multiplexers on the functional side.
    set_case_analysis 1 $start_pins
} elseif {$mode eq "mbist"} {
    # MBIST multiplexers on the test side, both groups timed at once.
    set_case_analysis 0 $start_pins
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Derates: 5% on cells and nets, 10% on the typical-only fakeram views
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port groups
set west_in [get_ports {rsp_valid rsp_data[*] rsp_parity[*] rsp_qp[*] rsp_last rsp_qp_parity}]
set west_out [get_ports rsp_ready]
set south_in [get_ports {cmd_valid cmd_data[*] cmd_parity[*] desc_ready}]
set south_out [get_ports {cmd_ready desc_valid desc_data[*] desc_parity[*]}]
set east_in [get_ports {drain_ready cpl_ready}]
set east_out [get_ports {drain_valid drain_data[*] drain_parity[*] drain_tag[*] drain_last drain_tag_parity cpl_valid cpl_data[*] cpl_parity[*]}]
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_in_parity[*] ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*] ring_out_parity[*]}]
set test_in [get_ports {tms tdi scan_in[*] scan_en test_mode}]
set test_out [get_ports {tdo scan_out[*]}]

if {$functional} {
    # West: read responses, 400 ps outside
    set outside [at_mean_arrival clk]
    set_input_delay -max 400 {*}$outside $west_in
    set_input_delay -min 0 {*}$outside $west_in
    set_output_delay -max 400 {*}$outside $west_out
    set_output_delay -min 0 {*}$outside $west_out

    # South: commands and descriptors, 355 ps outside
    set_input_delay -max 355 {*}$outside $south_in
    set_input_delay -min 0 {*}$outside $south_in
    set_output_delay -max 355 {*}$outside $south_out
    set_output_delay -min 0 {*}$outside $south_out

    # East: drain and completions, 445 ps outside
    set_input_delay -max 445 {*}$outside $east_in
    set_input_delay -min 0 {*}$outside $east_in
    set_output_delay -max 445 {*}$outside $east_out
    set_output_delay -min 0 {*}$outside $east_out

    # North: register ring, 40% of ring_clk
    set outside [at_mean_arrival ring_clk]
    set_input_delay -max [expr {0.4 * $ring_period}] {*}$outside $ring_in
    set_input_delay -min 0 {*}$outside $ring_in
    set_output_delay -max [expr {0.4 * $ring_period}] {*}$outside $ring_out
    set_output_delay -min 0 {*}$outside $ring_out
} else {
    # Functional ports in scan modes: the tester drives and strobes them on tck, 40% outside
    set outside [at_mean_arrival tck]
    set tester_in [concat $west_in $south_in $east_in $ring_in [get_ports {clk ring_clk}]]
    set tester_out [concat $west_out $south_out $east_out $ring_out]
    set_input_delay -max [expr {0.4 * $test_period}] {*}$outside $tester_in
    set_input_delay -min 0 {*}$outside $tester_in
    set_output_delay -max [expr {0.4 * $test_period}] {*}$outside $tester_out
    set_output_delay -min 0 {*}$outside $tester_out
}

# North: TAP and scan pins, 40% of tck
set outside [at_mean_arrival tck]
set_input_delay -max [expr {0.4 * $test_period}] {*}$outside $test_in
set_input_delay -min 0 {*}$outside $test_in
set_output_delay -max [expr {0.4 * $test_period}] {*}$outside $test_out
set_output_delay -min 0 {*}$outside $test_out

# Asynchronous resets
# rst_n, ring_rst_n and trst_n are asserted at any time and released
# through reset_sync, and they gate ready and valid ports directly, so each
# is bounded by its own clock's period and has no hold requirement.
set resets [dict create rst_n $core_period ring_rst_n $ring_period trst_n $test_period]
if {!$functional} {
    set resets [dict create rst_n $test_period ring_rst_n $test_period trst_n $test_period]
}
set reset_clock [expr {$functional ? "clk" : "tck"}]
dict for {port bound} $resets {
    if {$mode eq "func" && $port eq "trst_n"} continue
    set_input_delay 0 -clock $reset_clock [get_ports $port]
    # Bound the asynchronous reset input by its clock's period
    set_max_delay -ignore_clock_latency -from [get_ports $port] $bound
    # No hold requirement on an asynchronous reset input
    set_false_path -hold -from [get_ports $port]
}

# Scan ports outside scan modes
if {$mode in {func tap mbist flow}} {
    set scan_sources [expr {$mode eq "flow" ? [get_ports {scan_en test_mode scan_in[*]}] : [get_ports {scan_in[*]}]}]
    # Bound the scan inputs into the clk and ring_clk domains by a tck period: they change only while those clocks stop
    set_max_delay -ignore_clock_latency -from $scan_sources -to [get_clocks {clk ring_clk}] $test_period
    # No hold requirement on scan inputs into the clk and ring_clk domains
    set_false_path -hold -from $scan_sources -to [get_clocks {clk ring_clk}]
    # Bound scan_out from the clk and ring_clk domains by a tck period: the tester samples it only in shift mode
    set_max_delay -ignore_clock_latency -from [get_clocks {clk ring_clk}] -to [get_ports {scan_out[*]}] $test_period
    # No hold requirement on scan_out from the clk and ring_clk domains
    set_false_path -hold -from [get_clocks {clk ring_clk}] -to [get_ports {scan_out[*]}]
}

# Clock crossings
# The clocks are asynchronous. Every crossing goes through sync_2ff or a
# four-phase handshake, so each is bounded by the faster clock's period and
# has no hold requirement.
if {$functional} {
    set periods [dict create clk $core_period ring_clk $ring_period tck $test_period]
    foreach from {clk ring_clk tck} {
        foreach to {clk ring_clk tck} {
            if {$from eq $to} continue
            if {$mode eq "flow" && "tck" in [list $from $to]} continue
            set bound [expr {min([dict get $periods $from], [dict get $periods $to])}]
            # Bound the synchronized crossing by the faster clock's period
            set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $bound
            # No hold requirement between asynchronous clocks
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}

# Flow only: with test_mode free, clk and tck both reach every register behind the clock multiplexers, and
# paths between the two on those registers never occur. The TAP crossings are bounded in the sign-off modes.
if {$mode eq "flow"} {
    # No timing between tck and the functional clocks in the flow
    set_false_path -from [get_clocks tck] -to [get_clocks {clk ring_clk}]
    # No timing between the functional clocks and tck in the flow
    set_false_path -from [get_clocks {clk ring_clk}] -to [get_clocks tck]
}
