# Touch-up ECO, second part: make the planned edits on the routed database and route the nets they change
# Reads the routed database (eco_routed.odb), gives it the threshold-voltage steps' masters (vt_tt.masters), and
# makes the edits of the plans that touchup_find.tcl wrote (TOUCHUP_PLANS, in the flow folder): the port plan's
# clock pin moves, a delay cell in front of each listed data pin under the edit margin (the largest that any plan
# names for it), each listed register moved, and a clock buffer in front of the listed registers on each trunk
# net. Only
# the new and moved cells are legalized. The nets whose pins changed or moved lose their wires; every other net
# keeps its wires, patches and saved guides, the open nets get guides from a global route, and the detailed
# route works from there. The nets that the ECO route left with a violation are cleared and routed again too. No
# extraction runs in this session, so the router's patches reach touchup.odb. A second pass works the same way
# on touchup.odb and writes touchup2.odb (below).
source flow/scripts/load.tcl
source flow/scripts/vt_apply.tcl
# A second pass (TOUCHUP_PASS=2) makes the edits of the touchup2 plans on the first pass's result (touchup.odb,
# masters set) and writes touchup2.odb; the nets that the first pass's route left with a violation are cleared
# and routed again as the ECO route's are in the first pass
set pass [expr {[info exists ::env(TOUCHUP_PASS)] ? $::env(TOUCHUP_PASS) : 1}]
if {$pass == 1} {
    set prefix touchup
    set source eco_routed.odb
    set source_drc eco_route_drc.rpt
} elseif {$pass == 2} {
    set prefix touchup2
    set source touchup.odb
    set source_drc touchup_route_drc.rpt
} else {
    error "touchup: TOUCHUP_PASS is 1 or 2, not $pass"
}
read_db $out/$source
set block [ord::get_db_block]
if {$pass == 1} {
    vt_apply $block $out/vt_tt.masters
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

proc db_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "touchup: no instance $name"
    }
    return $inst
}

# Read the plans
# The plans list every data pin under 10 ps of hold; a delay cell goes only in front of those under 5 ps. At
# 10 ps the plans of the functional, TAP, MBIST and capture modes held about 1,250 pins each, and 5 ps about 67,
# a change small enough to route with every other wire kept. The find sessions time the sign-off modes on the
# same extraction as sign-off (func at FF: -2.7 ps on the same four endpoints).
set edit_margin 5
# The setup guard of touchup_find.tcl means something only in a functional mode, where the period is the core's:
# a pin other than a scan input goes in only where a func, tap or mbist plan lists it.
set functional [dict create]
set holds [dict create]
set moves [dict create]
set port_plans {}
set clock_buffers [dict create]
set cell_rank {HB1xp67_ASAP7_75t_R 1 HB2xp67_ASAP7_75t_R 2 HB3xp67_ASAP7_75t_R 3 HB4xp67_ASAP7_75t_R 4}
foreach plan $::env(TOUCHUP_PLANS) {
    set f [open $out/$plan]
    set lines [split [string trim [read $f]] \n]
    close $f
    foreach line $lines {
        if {$line eq ""} continue
        if {[regexp {^hold (\S+) (\S+) (\S+)$} $line -> pin cell slack]} {
            # A functional plan lists a pin only where its setup guard held, so that listing clears the pin for
            # a delay cell even where its functional hold stands above the edit margin
            if {[regexp {^touchup2?_(func|tap|mbist)_} $plan]} {
                dict set functional $pin 1
            }
            if {$slack >= $edit_margin} continue
            if {![dict exists $cell_rank $cell]} {
                error "touchup: unknown delay cell in $plan: '$line'"
            }
            if {![dict exists $holds $pin] || [dict get $cell_rank $cell] > [dict get $cell_rank [dict get $holds $pin]]} {
                dict set holds $pin $cell
            }
        } elseif {[regexp {^move (\S+) (-?\d+) (-?\d+) (\S+)$} $line -> name x y slew]} {
            dict set moves $name [list $x $y]
        } elseif {[regexp {^clockbuf (\S+) (\S+)$} $line -> name slew]} {
            dict set clock_buffers $name $slew
        } elseif {[regexp {^clock (\S+) (\S+) (\S+) (\S+)$} $line]} {
            lappend port_plans $plan
        } else {
            error "touchup: unreadable line in $plan: '$line'"
        }
    }
}
# A data pin that a scan mode alone lists keeps its delay cell where it is the input of a sync_2ff's first stage
# (u_sync, u_request_sync, u_ack_sync and the like; not reset_sync's): in the functional modes its path crosses
# clocks, with no hold requirement and a setup bound of the faster clock's period without clock latency
# (mimas_wdf.sdc, Clock crossings), with room for a delay cell of at most 42 ps unless the path nears that bound;
# sign-off times it. The TAP's
# status synchronizers read -3.5 and -0.3 ps at FF in shift and capture after the seventh closure run's first
# pass, and +757.6 ps of setup at SS in the functional mode.
foreach pin [dict keys $holds] {
    if {[string match */SI $pin] || [dict exists $functional $pin]} continue
    if {[regexp {(^|\.)u_(\w+_)?sync\.first_stage_reg/D$} $pin]} {
        puts "touchup: $pin is a synchronizer's first stage, listed by a scan mode alone; delay cell kept"
        continue
    }
    puts "touchup: $pin is listed by a scan mode alone; no delay cell"
    dict unset holds $pin
}
set port_plans [lsort -unique $port_plans]

# Nets that the ECO route left with a violation (its report, eco_route_drc.rpt, which is empty after a clean
# route) are routed again here with the changed nets
set drc_report $reports/$source_drc
if {![file exists $drc_report]} {
    error "touchup: no report of the ECO route ($drc_report)"
}
set f [open $drc_report]
set drc_nets [lsort -unique [regexp -all -inline {net:\S+} [read $f]]]
close $f
set drc_nets [lmap word $drc_nets {string range $word 4 end}]
puts "touchup: [dict size $holds] delay cells, [dict size $moves] moves and [dict size $clock_buffers] registers for clock buffers planned, port clock moves in [llength $port_plans] plans, [llength $drc_nets] nets with a violation of the ECO route"
if {[dict size $holds] + [dict size $moves] + [dict size $clock_buffers] + [llength $port_plans] + [llength $drc_nets] == 0} {
    puts "touchup: no edit; $prefix.odb is the routed database $source"
    write_db $out/$prefix.odb
    exit
}

# Record each cell and the pins of each net
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
}

# Clock gates of late port registers one tree level up (port_moves.tcl); the nets that gain or lose a pin are
# cleared below
source flow/scripts/port_moves.tcl
foreach plan $port_plans {
    port_moves_apply $block $out/$plan
}

# Delay cells, each placed at its load and named after the plan's order
set added 0
dict for {pin cell} $holds {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm]} {
        error "touchup: unreadable pin $pin"
    }
    set inst [db_inst $inst_name]
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "touchup: $pin has no net"
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set sta_pin [get_pins [string map {[ \\[ ] \\]} $pin]]
    insert_buffer -buffer_cell $cell -load_pins $sta_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_hold_$added -net_name ${prefix}_hold_${added}_net
    puts "touchup: $cell (${prefix}_hold_$added) in front of $pin"
    incr added
}
# Registers on a trunk of the tree get a clock buffer of their own, one for those of each trunk net, at their
# mean place
set clock_buffer_cell BUFx4f_ASAP7_75t_L
set groups [dict create]
dict for {name slew} $clock_buffers {
    set iterm [[db_inst $name] findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] $iterm
}
set dbu [$block getDbUnitsPerMicron]
dict for {net_name iterms} $groups {
    set pins {}
    set x 0
    set y 0
    foreach iterm $iterms {
        lappend pins [get_pins [[$iterm getInst] getName]/CLK]
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set count [llength $iterms]
    insert_buffer -buffer_cell $clock_buffer_cell -load_pins $pins \
        -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
        -buffer_name ${prefix}_clock_$added -net_name ${prefix}_clock_${added}_net
    puts "touchup: $clock_buffer_cell (${prefix}_clock_$added) in front of $count registers on $net_name"
    incr added
}

# insert_buffer warns and adds nothing where it finds no load pin, so the new cells are counted
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} { incr new_cells }
}
if {$new_cells != $added} {
    error "touchup: $added delay cells and clock buffers planned, $new_cells new cells in the database"
}

# Moved registers
dict for {name place} $moves {
    set inst [db_inst $name]
    lassign $place x y
    puts "touchup: $name moved from [$inst getLocation] to $x $y"
    $inst setLocation $x $y
}

# Legalize the new and moved cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
            [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clear the wires of every net whose pins changed or moved
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
            [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
        dict set changed $name $net
    }
}
set cleared 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
    $net clearGuides
}
puts "touchup: wires of $cleared of [dict size $changed] changed nets cleared"

# The router can stop on a pin that has no access point (DRT-1231) on a net that no edit touched, as the closing
# notes of the sign-off command describe; the Makefile then lists the pins that the log names in
# touchup_access.txt (touchup2_access.txt in the second pass) and runs this session again, and the wires of those pins' nets are cleared here too.
set access_file $out/${prefix}_access.txt
if {[file exists $access_file]} {
    set f [open $access_file]
    set pins [split [string trim [read $f]] \n]
    close $f
    foreach pin $pins {
        if {$pin eq ""} continue
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "touchup: no pin $pin ($access_file)"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
        dict set changed [$net getName] $net
        puts "touchup: wires of [$net getName] cleared for $pin, which had no access point"
    }
}

foreach name $drc_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touchup: no net $name ($drc_report)"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    dict set changed $name $net
    puts "touchup: wires of $name cleared, which the ECO route left with a violation"
}

# Save the guides of the routed nets, lay guides for the open ones, and give the routed nets theirs back
# (as eco_route.tcl does: the global route of a new session routes the nets that have no wires)
set saved [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide getViaLayer] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set saved [$net getName] $guides
}
global_route -congestion_iterations $route_iterations -congestion_report_file $reports/${prefix}_congestion.rpt -verbose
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
}
dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        error "touchup: changed net $name got no guides"
    }
}

# Detailed route with the other nets' wires kept, one iteration at a time (route_steps.tcl)
# Eight threads, pinned so that the route repeats.
source flow/scripts/route_steps.tcl
set_thread_count 8
route_in_steps [list -output_drc $reports/${prefix}_route_drc.rpt -save_guide_updates -verbose 1] 1 ""
if {![design_is_routed]} {
    error "touchup: some nets are not routed"
}
write_db $out/$prefix.odb
