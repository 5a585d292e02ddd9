# Detailed routing
source flow/scripts/load.tcl
read_db $out/global_route.odb
set_thread_count $route_threads

# Route on M2 to M7 with M1 pin access
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1

# Stop on open nets
if {![design_is_routed]} {
    error "detail_route: some nets are not routed"
}
write_db $out/routed.odb
