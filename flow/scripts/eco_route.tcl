# Routing of the nets that the timing ECO changed
# The ECO's corner sessions and its port session (eco_ports.tcl) clear the wires of every net whose pins changed
# or moved and keep the rest of the routed database, with the guides that the detailed route saved. A global
# route in a new session routes only the nets without wires and leaves the routed nets without guides, and an
# incremental global route in a new session reroutes none of them, so this session saves the routed nets'
# guides, routes globally for the open nets, and gives every routed net its saved guides back.
source flow/scripts/load.tcl
read_db $out/eco_ports.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Save the guides of the routed nets
set saved [dict create]
set open_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide getViaLayer] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set saved [$net getName] $guides
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open_nets
    }
}
puts "eco_route: guides of [dict size $saved] routed nets saved, $open_nets open nets"
if {$open_nets == 0} {
    error "eco_route: no open net; the ECO sessions changed nothing to route"
}

# Guides for the open nets
global_route -congestion_iterations $route_iterations -congestion_report_file $reports/eco_congestion.rpt -verbose

# The routed nets get their saved guides back
set restored 0
dict for {name guides} $saved {
    set net [$block findNet $name]
    $net clearGuides
    foreach entry $guides {
        lassign $entry layer x0 y0 x1 y1 via congested jumper term
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        set guide [odb::dbGuide_create $net $layer $via $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
    }
    incr restored
}
set unguided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
puts "eco_route: saved guides restored on $restored routed nets; $unguided open nets without guides"
if {$unguided > 0} {
    error "eco_route: $unguided open nets got no guides"
}

# Route every net again from its guides
# Every signal wire is destroyed and the guides alone lead the router: with the routed nets' wires kept, the
# router's first iteration counts millions of violations where the changed nets cross the kept wires.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_route: wires of $destroyed nets destroyed; every net is routed again from its guides"

# Route with fourteen threads, as detail_route.tcl does, one iteration at a time (route_steps.tcl)
# The router can stop on a pin that has no access point (DRT-1231) on a net that was not touched: clear the
# wires of the nets it names and route again, once.
source flow/scripts/route_steps.tcl
set_thread_count 14
set route_args [list -output_drc $reports/eco_route_drc.rpt -save_guide_updates -verbose 1]
if {[catch {route_in_steps $route_args 0 ""} message]} {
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
    route_in_steps $route_args 0 ""
}
if {![design_is_routed]} {
    error "eco_route: some nets are not routed"
}
write_db $out/eco_routed.odb
