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

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Hold paths from input ports under a margin, worst first
# A search with -from on the input ports did not end in the shift mode, where clk and ring_clk are data ports
# that feed the clock multiplexers, so the hold paths under the margin are found first and kept where they
# start at a port.
proc port_hold_paths {margin} {
    set found {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 \
            -endpoint_path_count 1] {
        if {[[get_property $path startpoint] is_top_level_port]} {
            lappend found $path
        }
    }
    return $found
}

proc worst_port_hold {margin} {
    set worst 1e6
    foreach path [port_hold_paths $margin] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# The worst slack of the paths that match, in ps (the SDC's unit), or a large figure where none does
proc worst_slack {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

lassign [eco_figures before] hold_tns setup_tns electrical
report_checks -path_delay min -group_path_count 20 -fields {slew cap} -digits 1 > $reports/${tag}_before_min.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $reports/${tag}_before_max.txt

# Keep the database where the corner has nothing to repair
# The flow sessions at FF and TT always work, since they split slow nets and move registers below; a sign-off
# mode's session works while a port path's hold reads under its 12 ps margin.
set work [expr {$hold_tns < 0 || ($mode eq "flow" && $corner eq "SS" && ($setup_tns < 0 || $electrical > 0)) ||
    ($mode eq "flow" && $corner in {FF TT}) || ($mode ne "flow" && [worst_port_hold 12] < 12)}]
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

# Legalize the new, resized and moved cells alone
proc legalize_changes {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $::cells_before $name] &&
                [dict get $::cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Split the nets whose routed wires slow their loads
# repair_design at placement times each net on the kit's average wire (setRC.tcl: about 32 ohm/um). The routed
# scan-enable nets of the clock-gate copies, up to 101 loads over 70 x 40 um behind one BUFx24, came out far
# more resistive: sign-off of the second closure run read up to 653 ps of slew at FF against the kit's 320 ps
# (net13034: 149 ps on the placement estimate, 623 ps extracted at SS), and repair_design, which times a net
# on the same estimate, left them. Here each net of 9 loads or more whose slowest load reads over 200 ps on
# the extracted wires (five eighths of the limit, since the routes change again) gets its loads split into
# groups of up to 12, by halving the longer side of their box, each group behind a buffer at its centre. The
# first session (FF, where these slews are largest) does it while every net still has its routed wire.
set split_slew 200
set split_group 12
proc load_groups {loads} {
    if {[llength $loads] <= $::split_group} {
        return [list $loads]
    }
    set xs [lmap item $loads {lindex $item 1}]
    set ys [lmap item $loads {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}
if {$mode eq "flow" && $corner eq "FF"} {
    set dbu [$block getDbUnitsPerMicron]
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] < 10 || [$net getSigType] ne "SIGNAL"} continue
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq ""} continue
        set worst 0
        set loads {}
        foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction==input"] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
            set iterm [sta::sta_to_db_pin $pin]
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list [get_full_name $pin] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        if {$worst > $split_slew && [llength $loads] >= 9} {
            lappend slow_nets [list [$net getName] $worst $loads]
        }
    }
    set split_buffers 0
    foreach entry $slow_nets {
        lassign $entry name worst loads
        set groups [load_groups $loads]
        foreach group $groups {
            set pins [lmap item $group {get_pins [escaped [lindex $item 0]]}]
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
            set buffer eco_split_$split_buffers
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
                -buffer_name $buffer -net_name ${buffer}_net
            incr split_buffers
        }
        puts [format "%s: %s (%d loads, slowest %.0f ps) split into %d groups" $tag $name [llength $loads] $worst \
            [llength $groups]]
    }
    puts "$tag: [llength $slow_nets] slow nets split, $split_buffers buffers"
    legalize_changes
}

# Move each register whose clock pin is far from its clock net's other loads
# Two read-data registers of u_bank1 sat 21 um west of the 16 others on their gate's clock net, and their
# clock pins read 74.4 ps of slew at TT against 60 (sign-off, second closure run). At TT, where the limit is
# judged, a register whose clock slew reads over 52 ps is moved to the median place of the net's other loads.
# A register on a net that also feeds the tree's own buffers (BUFx12f, BUFx16f, BUFx24) hangs on a trunk,
# whose wires are long wherever the register stands, so those of each trunk net get a clock buffer of their
# own at their mean place instead. This is done here, ahead of the ECO route, because the trunk's new wire
# clocks every leaf below it earlier, and the later hold sessions and the touch-up must time that wire.
if {$mode eq "flow" && $corner eq "TT"} {
    set moved 0
    set trunk_registers [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= 52} continue
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set xs {}
        set ys {}
        set tree_buffers 0
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] || [$other getInst] eq $inst} continue
            lassign [[$other getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
            if {[regexp {^BUFx(12f|16f|24)_} [[[$other getInst] getMaster] getName]]} { incr tree_buffers }
        }
        if {$tree_buffers > 0} {
            dict lappend trunk_registers [[$iterm getNet] getName] [list $pin [get_property $pin slew_max]]
            continue
        }
        if {[llength $xs] < 2} continue
        set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
        set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
        puts [format "%s: %s (clock slew %.1f ps) moved from %s to %d %d" $tag [$inst getName] \
            [get_property $pin slew_max] [$inst getLocation] $x $y]
        $inst setLocation $x $y
        incr moved
    }
    puts "$tag: $moved registers moved to their clock net's loads"

    # Buffer the trunk registers
    set dbu [$block getDbUnitsPerMicron]
    set trunk_buffers 0
    dict for {net_name entries} $trunk_registers {
        set pins {}
        set x 0
        set y 0
        foreach entry $entries {
            lassign $entry pin slew
            lappend pins $pin
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
            incr x $px
            incr y $py
            puts [format "%s: %s on trunk net %s (clock slew %.1f ps)" $tag [get_full_name $pin] $net_name $slew]
        }
        set count [llength $pins]
        # insert_buffer adds nothing, with a warning only, where it finds no load pin, and appends a number to
        # the name, so the cells are counted
        set name eco_clock_$trunk_buffers
        set cells [llength [$block getInsts]]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins \
            -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        if {[llength [$block getInsts]] != $cells + 1} {
            error "$tag: no clock buffer added in front of the registers on $net_name"
        }
        puts "$tag: BUFx4f_ASAP7_75t_L ($name) in front of $count registers on $net_name"
        incr trunk_buffers
    }
    puts "$tag: $trunk_buffers clock buffers for registers on trunk nets"
    if {$moved > 0 || $trunk_buffers > 0} {
        legalize_changes
    }
}

# Repair slew, capacitance and setup at the slow corner
if {$mode eq "flow" && $corner eq "SS"} {
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    legalize_changes
    # A margin of 15 ps: the changed nets are timed here on placement estimates, and the full reroute after the
    # ECO took the second closure run from +0.1 ps in this session to -43.3 ps at sign-off
    repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_last_gasp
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
        if {$to_before >= 0 || $from_before < 60} continue
        set name eco_skew_$skew_buffers
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin -buffer_name $name \
            -net_name ${name}_net
        set to_after [worst_slack max -to [get_pins [escaped $endpoint]]]
        set from_after [worst_slack max -from $clock_pin]
        puts [format "%s: clock of %s delayed, setup %.1f to %.1f ps, launched paths %.1f to %.1f ps" $tag $inst \
            $to_before $to_after $from_before $from_after]
        if {$to_after <= $to_before || $from_after < 5} {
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
# The margin is 5 ps, which left func hold met at every corner after the full reroute of the second closure
# run. Port paths in the sign-off modes get 12 ps below.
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

# Hold port paths to a wider margin in the sign-off modes
# A port's budget counts from the mean clock arrival, and a register clocked later than the mean captures the
# port's data with less hold. The full reroute after the ECO took up to 12 ps from such paths (sign-off, second
# closure run: -7.0 ps at FF from tms in the tap mode after +5 ps in its session, -6.7 ps from rsp_data in
# shift and capture, which had no session). A 12 ps margin for every path costs thousands of buffers (2,850
# in a trial of the tap session at FF), so the wider margin is kept to port paths: each register or clock-gate
# pin whose worst hold path from an input port reads under 12 ps gets a BUFx2 ahead of it while its setup slack
# stays above 50 ps, for up to three rounds.
set port_hold_margin 12
set port_buffers 0
if {$mode ne "flow"} {
    for {set round 1} {$round <= 3} {incr round} {
        set endpoints {}
        foreach path [port_hold_paths $port_hold_margin] {
            set pin [get_property $path endpoint]
            if {[$pin is_top_level_port]} continue
            if {![regexp {^(SDF|DFF|ICG|DHL|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
            lappend endpoints [get_full_name $pin]
        }
        set inserted 0
        foreach endpoint [lsort -unique $endpoints] {
            set pin [get_pins [escaped $endpoint]]
            if {[worst_slack max -to $pin] < 50} {
                puts "$tag: port path into $endpoint under the margin, but no setup slack to spare"
                continue
            }
            set name eco_port_hold_$port_buffers
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name $name -net_name ${name}_net
            incr port_buffers
            incr inserted
        }
        puts [format "%s: port paths, round %d: %d buffers, worst port hold %.1f ps" $tag $round $inserted \
            [worst_port_hold $port_hold_margin]]
        if {$inserted == 0} break
    }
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
        if {[worst_slack max -to [get_pins [escaped $endpoint]]] < 50} {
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
