# Routing of the nets that the timing ECO changed
# The ECO's corner sessions clear the wires of every net whose pins changed or moved and keep the rest of the
# routed database. This session routes those nets alone, incrementally: the global router loads the saved
# guides of the routed nets, routes the open nets around them, and the detailed router then works on the open
# nets. A full global route here gave every net new guides, and the detailed route of the closure layout then
# counted over two million violations halfway through its first iteration.
source flow/scripts/load.tcl
read_db $out/eco_tap_ss.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Open nets: more than one pin and no wire
proc open_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

global_route -start_incremental
# The incremental router takes the nets that change in its own session. The corner sessions changed them
# earlier, so each open net is marked by taking one pin off it and putting it back.
set marked 0
foreach net [open_nets $block] {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
    incr marked
}
puts "eco_route: $marked open nets marked for the global router"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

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
