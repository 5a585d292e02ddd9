# Setup repair after the clock trees, at the slow corner alone
# With both corners loaded, repair_timing -setup did not finish a first pass in 35 minutes; with the slow
# corner alone it took 6 minutes (-252.5 ps to -146.0 ps on the tree of the RTL before the freeze). Sign-off
# times each corner in a session of its own, so setup is repaired where it binds and hold in post_cts.tcl.
source flow/scripts/load.tcl
read_db $out/clock_balanced.odb

# Read the constraints with the tree built, so port delays count from the mean register arrival
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup on the worst fifth of the failing endpoints, then legalize
set setup_repair_tns 20
repair_timing -setup -repair_tns $setup_repair_tns -skip_last_gasp -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report setup at the slow corner
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/post_cts_setup_max.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $out/post_cts_setup.odb
