# Timing ECO on the routed database at one corner
# ECO_CORNER is SS, TT or FF, and only that corner's views are loaded. ECO_MODE names the constraints: flow (the
# default) or a sign-off mode such as tap. In flow mode FF and TT repair hold, and SS repairs slew and capacitance,
# then setup, then hold; a sign-off mode repairs hold alone. ECO_IN and ECO_OUT name the databases in the flow
# folder. The nets that a session changes lose their wires and are routed once, after the last session, by
# eco_route.tcl; a later session times them with whatever extraction gives an unrouted net.
source flow/scripts/load_corner.tcl
source flow/scripts/extract.tcl
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "flow"}]
set tag [expr {$mode eq "flow" ? "eco" : "eco_$mode"}]_[string tolower $corner]
set block_name mimas_wdf

read_db $out/$eco_in.odb
remove_fillers
set block [ord::get_db_block]

# Time the routed wires
# The SDC is read after extraction, so that its port budgets count from the extracted clock arrivals as
# sign-off's do. Nets that the repair changes are estimated from their placement until they are routed again.
# No routing session is open here: setup repair inside one stopped with GRT-0703 on this database.
source $platform_dir/setRC.tcl
estimate_parasitics -placement
extract_routed $out/${tag}_before.spef
set ::clock_tree_built 1
if {$mode eq "flow"} {
    source flow/scripts/constraints.tcl
} else {
    read_sdc flow/constraints/$mode.sdc
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    set_dont_use $dont_use
}
set_propagated_clock [all_clocks]

proc eco_figures {label} {
    set hold [sta::worst_slack_cmd min]
    set setup [sta::worst_slack_cmd max]
    set hold_tns [sta::total_negative_slack_cmd min]
    set setup_tns [sta::total_negative_slack_cmd max]
    set hold_ends [sta::endpoint_violation_count min]
    set setup_ends [sta::endpoint_violation_count max]
    # Neither the SDC nor the kit sets a fanout limit, and the fanout count crashes without one.
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "%s: %s %s: hold %.1f ps (%d endpoints, TNS %.2f ns), setup %.1f ps (%d endpoints, TNS %.2f ns), %d slew or capacitance violations" \
        $::tag $::corner $label [expr {$hold * 1e12}] $hold_ends [expr {$hold_tns * 1e9}] \
        [expr {$setup * 1e12}] $setup_ends [expr {$setup_tns * 1e9}] $electrical]
    return [list $hold_tns $setup_tns $electrical]
}

lassign [eco_figures before] hold_tns setup_tns electrical
report_checks -path_delay min -group_path_count 20 -fields {slew cap} -digits 1 > $reports/${tag}_before_min.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $reports/${tag}_before_max.txt

# Keep the database where the corner has nothing to repair
set work [expr {$hold_tns < 0 || ($mode eq "flow" && $corner eq "SS" && ($setup_tns < 0 || $electrical > 0))}]
if {!$work} {
    puts "$tag: nothing to repair at $corner"
    write_db $out/$eco_out.odb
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

# Legalize the new and resized cells alone
proc legalize_changes {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $::cells_before $name] &&
                [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Repair slew, capacitance and setup at the slow corner
if {$mode eq "flow" && $corner eq "SS"} {
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    legalize_changes
    repair_timing -setup -repair_tns 100 -skip_last_gasp
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc worst_slack {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return 1.0
    }
    return [get_property [lindex $paths 0] slack]
}

# Delay the clock of registers that still miss setup
# Where logic depth and an early capture clock leave a register short, a buffer ahead of its clock pin lends it
# time from the paths that it launches. Registers next to a port are left alone, since their clock sets the
# port budgets.
set skew_buffers 0
if {$mode eq "flow" && $corner eq "SS"} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 8 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach endpoint $endpoints {
        set inst [lindex [split $endpoint /] 0]
        set clock_pin [get_pins -quiet [escaped $inst/CLK]]
        if {[llength $clock_pin] == 0} continue
        if {[llength [find_timing_paths -from [all_inputs] -to [get_pins [escaped $endpoint]] -group_path_count 1]] ||
                [llength [find_timing_paths -from $clock_pin -to [all_outputs] -group_path_count 1]]} continue
        set to_before [worst_slack max -to [get_pins [escaped $endpoint]]]
        set from_before [worst_slack max -from $clock_pin]
        if {$to_before >= 0 || $from_before < 60e-12} continue
        set name eco_skew_$skew_buffers
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin -buffer_name $name \
            -net_name ${name}_net
        set to_after [worst_slack max -to [get_pins [escaped $endpoint]]]
        set from_after [worst_slack max -from $clock_pin]
        puts [format "%s: clock of %s delayed, setup %.1f to %.1f ps, launched paths %.1f to %.1f ps" $tag $inst \
            [expr {$to_before * 1e12}] [expr {$to_after * 1e12}] [expr {$from_before * 1e12}] \
            [expr {$from_after * 1e12}]]
        if {$to_after <= $to_before || $from_after < 5e-12} {
            remove_buffers [get_cells $name]
            puts "$tag: buffer on $inst/CLK taken out again"
            continue
        }
        incr skew_buffers
    }
    puts "$tag: $skew_buffers clock pins delayed"
}

# Repair hold
# Hold repair leaves a few endpoints in one call (RSZ-0064), so it runs up to three rounds while each gains.
set eco_hold_margin 5
for {set round 1} {$round <= 3} {incr round} {
    set before [sta::total_negative_slack_cmd min]
    if {$before >= 0} break
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
    set after [sta::total_negative_slack_cmd min]
    puts [format "%s: hold round %d, total negative slack %.3f to %.3f ns" $tag $round \
        [expr {$before * 1e9}] [expr {$after * 1e9}]]
    if {$after >= 0 || $after < 0.9 * $before} break
}

# Put a delay cell ahead of each endpoint that hold repair left
# repair_timing leaves a few shift endpoints with no cell between the flops (RSZ-0064). Each scan input that
# still misses gets the kit's smallest delay cell while its setup slack stays above 50 ps; other endpoints are
# only reported.
set delay_cells 0
for {set round 1} {$round <= 3} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {![string match */SI $endpoint]} {
            puts "$tag: $endpoint still misses hold"
            continue
        }
        lappend endpoints $endpoint
    }
    set inserted 0
    foreach endpoint $endpoints {
        if {[worst_slack max -to [get_pins [escaped $endpoint]]] < 50e-12} {
            puts "$tag: $endpoint misses hold but has no setup slack to spare"
            continue
        }
        set name eco_hold_delay_$delay_cells
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins [escaped $endpoint]] -buffer_name $name \
            -net_name ${name}_net
        incr delay_cells
        incr inserted
    }
    if {$inserted == 0} break
    puts [format "%s: round %d, %d delay cells, hold %.1f ps" $tag $round $inserted \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
legalize_changes
check_placement -verbose

# Count the new and resized cells
set added [dict create]
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        dict incr added [[$inst getMaster] getName]
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "$tag: [tcl::mathop::+ 0 {*}[dict values $added]] cells added ($added), $resized resized"

# Clear the wires of every net whose pins changed or moved
set changed {}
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
}
puts "$tag: wires of $cleared of [dict size $changed] changed nets cleared"

# Time the repair, with the changed nets estimated from their placement
eco_figures after
report_checks -path_delay min -group_path_count 20 -fields {slew cap} -digits 1 > $reports/${tag}_after_min.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $reports/${tag}_after_max.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${tag}_after_electrical.txt
report_design_area

write_db $out/$eco_out.odb
