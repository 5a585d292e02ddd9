# Clock balance after the trees
source flow/scripts/load_corners.tcl
read_db $out/clock_tree.odb

# Time with propagated clocks, with port delays still on the clocks alone
source flow/scripts/constraints.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size the clock gates toward a common output arrival
source flow/scripts/balance_trunks.tcl
size_gates u_clock_mux_core.u_clock_ao $clock_gate_sizes $gate_size_tolerance $gate_slew_limit
estimate_parasitics -placement

# Balance gated and ungated registers below each multiplexer
balance_trunk clk u_clock_mux_core.u_clock_ao $port_balance_buffer
balance_trunk ring_clk u_clock_mux_ring.u_clock_ao $port_balance_buffer
detailed_placement
estimate_parasitics -placement
set means [trunk_means clk u_clock_mux_core.u_clock_ao]
puts [format "balance_trunks: clk gated %.1f ps, ungated %.1f ps after balance" [dict get $means gated] [dict get $means ungated]]

# Delay early clock gates onto the mean arrival, twice, since the first buffers also move the mean
balance_gates clk $gate_balance_limit $gate_balance_buffer $gate_balance_step
detailed_placement
estimate_parasitics -placement
balance_gates clk $gate_balance_limit $gate_balance_buffer $gate_balance_step
detailed_placement
estimate_parasitics -placement
balance_gates clk 1000 $gate_balance_buffer $gate_balance_step

# Delay early port registers onto the mean arrival
source flow/scripts/balance_ports.tcl
delay_port_registers [early_port_registers $port_balance_limit $port_balance_late_limit] $port_balance_buffer
advance_late_port_gates
detailed_placement
check_placement -verbose
estimate_parasitics -placement
early_port_registers $port_balance_limit $port_balance_late_limit

write_db $out/clock_balanced.odb
