# Routing of the nets that the timing ECO changed
source flow/scripts/load.tcl
read_db $out/eco_ss.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Route globally again for guides of the changed nets
# The routed wires stay; the detailed router keeps them and routes the nets that have none.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_iterations $route_iterations -congestion_report_file $reports/eco_congestion.rpt -verbose

# Route with ten threads, as detail_route.tcl does
# The router can stop on a pin that has no access point (DRT-1231) on a net that was not touched: clear the
# wires of the nets it names and route again, once.
set_thread_count 10
set route_args [list -output_drc $reports/eco_route_drc.rpt -save_guide_updates -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
    puts "eco_route: detailed route stopped: $message"
    set named 0
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
        set iterm [$block findITerm $word]
        set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [$block findNet $word]}]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr named
        }
    }
    if {$named == 0} {
        error "eco_route: detailed route stopped and names no net: $message"
    }
    puts "eco_route: wires of $named named nets cleared; routing again"
    detailed_route {*}$route_args
}
if {![design_is_routed]} {
    error "eco_route: some nets are not routed"
}
write_db $out/eco_routed.odb
