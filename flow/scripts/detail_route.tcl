# Detailed routing
source flow/scripts/load.tcl
read_db $out/global_route.odb
# The router peaks at 47.8 GB by its own count and about 51 GB resident, more than the 47 GB of memory, and its
# memory does not fall with its thread count, so it needs swap (the Makefile's routing rules stop below
# ROUTE_MEMORY_GB of memory and swap, design review E11). The count is pinned at ten, but the route does not
# repeat exactly at ten threads.
set route_threads 10
set_thread_count $route_threads

# Route on M2 to M7 with M1 pin access
set_routing_layers -signal $min_routing_layer-$max_routing_layer
# ROUTE_END_ITERATION caps the router's repair iterations (default: the router's own, 64). The first pass of the
# frozen RTL's layout left 59,586 violations after iteration 0 (48 minutes on 12 threads, 47.8 GB) and took 50
# minutes an iteration after that, so it was routed with ROUTE_END_ITERATION=1 to reach sign-off.
set end_iteration {}
if {[info exists ::env(ROUTE_END_ITERATION)]} {
    set end_iteration [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
detailed_route {*}$end_iteration -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1

# Stop on open nets unless the iterations were capped, when the violations are left for sign-off to count
if {![design_is_routed]} {
    if {$end_iteration eq ""} {
        error "detail_route: some nets are not routed"
    }
    puts "detail_route: some nets are not routed after [lindex $end_iteration 1] iterations"
}
write_db $out/routed.odb
