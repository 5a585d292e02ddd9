# Detailed routing
source flow/scripts/load.tcl
read_db $out/global_route.odb
source flow/scripts/route_steps.tcl
# Fourteen threads, pinned; the router's memory does not depend on the count (route_steps.tcl)
set_thread_count 14

# Route on M2 to M7 with M1 pin access
set_routing_layers -signal $min_routing_layer-$max_routing_layer
# ROUTE_END_ITERATION caps the router's repair iterations (default: the router's own schedule)
set end_iteration ""
if {[info exists ::env(ROUTE_END_ITERATION)]} {
    set end_iteration $::env(ROUTE_END_ITERATION)
}
route_in_steps [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1] \
    0 $end_iteration

# Stop on open nets unless the iterations were capped, when the violations are left for sign-off to count
if {![design_is_routed]} {
    if {$end_iteration eq ""} {
        error "detail_route: some nets are not routed"
    }
    puts "detail_route: some nets are not routed after iteration $end_iteration"
}
write_db $out/routed.odb
