# Hold repair after the clock trees, at the fast corner alone
source flow/scripts/load_fast.tcl
read_db $out/post_cts_setup.odb

# Read the constraints with the tree built, so port delays count from the mean register arrival
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair hold at the fast corner, where it binds; REPAIR_HOLD=0 skips it
# One call leaves endpoints behind (RSZ-0064): the first took the total from -68 to -19 ns with 13,448 buffers
# and stopped at -61 ps. Further rounds run while each still gains a tenth of what remains, four at most.
if {$repair_hold} {
    for {set round 1} {$round <= 4} {incr round} {
        set before [sta::total_negative_slack_cmd min]
        if {$before >= 0} break
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
        set after [sta::total_negative_slack_cmd min]
        puts [format "post_cts: hold round %d, total negative slack %.1f to %.1f ns" $round \
            [expr {$before * 1e9}] [expr {$after * 1e9}]]
        if {$after >= 0 || $after < 0.9 * $before} break
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report hold at the fast corner
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/post_cts_min.txt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_design_area

write_db $out/post_cts.odb
