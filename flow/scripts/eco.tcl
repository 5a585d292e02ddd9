# Timing ECO on the routed database at one corner
# ECO_CORNER is SS, TT or FF, and only that corner's views are loaded. FF and TT repair hold; SS repairs slew
# and capacitance, then setup, then hold. ECO_IN and ECO_OUT name the databases in the flow folder. The nets
# that a session changes lose their wires and are routed once, after the last corner, by eco_route.tcl; a
# later corner times them with whatever extraction gives an unrouted net.
source flow/scripts/load_corner.tcl
source flow/scripts/extract.tcl
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set tag eco_[string tolower $corner]
set block_name mimas_wdf

read_db $out/$eco_in.odb
remove_fillers
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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

# Time the routed wires
# Nets that the repair changes are estimated from their placement until they are routed again. No routing
# session is open here: setup repair inside one stopped with GRT-0703 on this database, so eco_route.tcl
# routes globally again before the detailed route.
estimate_parasitics -placement
extract_routed $out/${tag}_before.spef
lassign [eco_figures before] hold_tns setup_tns electrical
report_checks -path_delay min -group_path_count 20 -fields {slew cap} -digits 1 > $reports/${tag}_before_min.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $reports/${tag}_before_max.txt

# Keep the database where the corner has nothing to repair
set work [expr {$hold_tns < 0 || ($corner eq "SS" && ($setup_tns < 0 || $electrical > 0))}]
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
if {$corner eq "SS"} {
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    legalize_changes
    repair_timing -setup -repair_tns 100 -skip_last_gasp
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
report_design_area

write_db $out/$eco_out.odb
