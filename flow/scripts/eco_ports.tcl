# Port register balance on the routed wires, after the ECO's timing sessions and before its route
# The tree's port balance (balance_ports.tcl) works on placement estimates, with every clock wire on M5. The
# routed wire from a fan-out buffer east of the context RAM to leaf buffers at the West edge runs around the
# RAM's top on M4 and M5, so the port registers behind those leaves read later on the extracted wires than on
# the estimate. This session reads eco_capture_ff.odb at SS with its routed wires extracted and the functional
# mode's constraints, as sign-off's clocks check reads the port registers, and moves the clock gate of each port
# register later than port_route_late_limit (or the register itself, where it hangs on a leaf buffer) one tree
# level up, as the balance does. The nets that gain or lose a pin lose their wires and are routed by
# eco_route.tcl with the ECO's other changed nets. The clock nets that an earlier session cleared read as
# placement estimates here; the session counts them. Writes eco_ports.odb.
source flow/scripts/load_corner.tcl
source flow/scripts/extract.tcl
# A port register later than this on the extracted wires gets its gate one level up, which brings it about one
# leaf buffer (25 to 30 ps at SS) earlier; sign-off's limit is 5% of the period either side of the mean
# (44.44 ps)
set port_route_late_limit 30
if {$corner ne "SS"} {
    error "eco_ports: the port registers are read at SS, not $corner"
}
read_db $out/eco_capture_ff.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
estimate_parasitics -placement
extract_routed $out/eco_ports.spef
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/scripts/balance_ports.tcl
source flow/scripts/port_moves.tcl

# Clock nets without wires are timed on their placement estimate
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco_ports: $unrouted clock nets without wires, timed on their placement estimate"

lassign [port_offsets] mean offsets
set late {}
set latest -1e6
set earliest 1e6
dict for {inst offset} $offsets {
    set latest [expr {max($latest, $offset)}]
    set earliest [expr {min($earliest, $offset)}]
    if {$offset > $port_route_late_limit} {
        dict set late $inst $offset
    }
}
puts [format "eco_ports: %d port registers, mean %.1f ps, latest %+.1f ps, earliest %+.1f ps, %d later than %.0f ps" \
    [dict size $offsets] $mean $latest $earliest [dict size $late] $port_route_late_limit]
dict for {inst offset} $late {
    set net [[[$block findInst $inst] findITerm CLK] getNet]
    puts [format "eco_ports: late by %.1f ps: %s on %s" $offset $inst [$net getName]]
}

# Move them one level up, and clear the wires of the nets whose pins changed
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
}
set ::late_port_registers $late
advance_late_port_gates
set cleared 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict get $nets_before $name] == [llength [$net getITerms]]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    puts "eco_ports: wires of $name cleared ([dict get $nets_before $name] pins, now [llength [$net getITerms]])"
    incr cleared
}
puts "eco_ports: $cleared clock nets cleared for eco_route.tcl"
write_db $out/eco_ports.odb
