# Touch-up ECO, first part: find what the routed database still misses, in one sign-off mode at one corner
# The session reads the routed database with the threshold-voltage steps' masters (vt_tt.masters), extracts its
# wires and reads a sign-off mode's constraints (TOUCHUP_MODE, flow/constraints/MODE.sdc), as sign-off times
# them, one corner loaded (ECO_CORNER). It writes a plan (TOUCHUP_PLAN in the flow folder) and no database, since
# extraction drops the router's patch shapes (vt_swap.tcl); touchup.tcl makes the edits on the routed database.
#   At FF and TT: each data pin whose hold slack reads under the margin gets a delay cell in front of it, the
#     smallest whose delay at FF exceeds the shortfall by 8 ps, where its setup slack at the loaded corner is at
#     least 300 ps (as the VT hold step, this leaves the slow corner met). Plan lines: hold PIN CELL SLACK_PS.
#   At TT, where the clock slew limit is judged: each register whose clock pin reads over 55 ps (the limit is 60)
#     is moved to the median place of its clock net's other loads. Plan lines: move INSTANCE X Y SLEW_PS
#     (database units). Where its clock net also feeds the tree's own buffers (a trunk of the tree), it gets a
#     clock buffer of its own instead. Plan lines: clockbuf INSTANCE SLEW_PS.
#   With TOUCHUP_PORTS=1 (functional mode at SS): each port register later than 38 ps after the mean clk
#     arrival gets its clock gate one tree level up (port_moves.tcl), as eco_ports.tcl does before the ECO route.
#     Plan lines: clock INSTANCE PIN NET OFFSET_PS. The other sessions make these moves (TOUCHUP_PORT_PLAN)
#     before they time the design, so that their hold plans count the moved clocks; the moved pins' nets are
#     timed on the old wires.
# TOUCHUP_PASS=2 reads the first pass's routed result (touchup.odb) for a second pass: the first pass's route
# clears and routes again every net whose pins changed, clock trunks among them, so clock arrivals downstream of
# them move, and pins that read over 10 ps of hold before it can fall below 0 (seventh closure run: five at FF,
# to -12.5 ps). The second pass's plans name touchup2_MODE_CORNER.
# With TOUCHUP_CHECK=1 the session only reports, on the last result (touchup2.odb), what a plan would hold.
source flow/scripts/load_corner.tcl
source flow/scripts/extract.tcl
source flow/scripts/vt_apply.tcl
source flow/scripts/balance_ports.tcl
source flow/scripts/port_moves.tcl
set mode $::env(TOUCHUP_MODE)
set check [expr {[info exists ::env(TOUCHUP_CHECK)] && $::env(TOUCHUP_CHECK) eq "1"}]
# The first pass (touchup) reads the ECO-routed database with the VT masters; the second (touchup2) reads the
# first pass's routed result, whose masters are set already (TOUCHUP_PASS=2)
set pass [expr {[info exists ::env(TOUCHUP_PASS)] ? $::env(TOUCHUP_PASS) : 1}]
set prefix [expr {$pass == 1 ? "touchup" : "touchup$pass"}]
set tag ${prefix}_${mode}_[string tolower $corner][expr {$check ? "_check" : ""}]

if {$check} {
    # The check reads the touch-up's last result
    read_db $out/touchup2.odb
    set block [ord::get_db_block]
} elseif {$pass == 2} {
    read_db $out/touchup.odb
    set block [ord::get_db_block]
} else {
    read_db $out/eco_routed.odb
    set block [ord::get_db_block]
    vt_apply $block $out/vt_tt.masters
    if {[info exists ::env(TOUCHUP_PORT_PLAN)] && $::env(TOUCHUP_PORT_PLAN) ne ""} {
        port_moves_apply $block $out/$::env(TOUCHUP_PORT_PLAN)
    }
}
source $platform_dir/setRC.tcl
extract_routed $out/${tag}.spef
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Margins in ps, the SDC's unit
set hold_margin 10
set setup_guard 300
set clock_slew_limit 55
# Delay cells and their rise delay at FF (ps) at 1.44 fF and the table's first slew, from the kit's Liberty
set delay_cells {HB1xp67_ASAP7_75t_R 17.9 HB2xp67_ASAP7_75t_R 25.2 HB3xp67_ASAP7_75t_R 33.3 HB4xp67_ASAP7_75t_R 42.1}

proc figures {label} {
    puts [format "%s: %s %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints)" $::tag $::corner $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]]
}
figures found
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $reports/${tag}_min.txt

set plan {}
set skipped 0
if {[info exists ::env(TOUCHUP_PORTS)] && $::env(TOUCHUP_PORTS) eq "1"} {
    if {$mode ne "func" || $corner ne "SS"} {
        error "$tag: the port registers are read in the functional mode at SS"
    }
    set port_late_limit 38
    lassign [port_offsets] mean offsets
    set latest -1e6
    set earliest 1e6
    dict for {inst offset} $offsets {
        set latest [expr {max($latest, $offset)}]
        set earliest [expr {min($earliest, $offset)}]
        if {$offset < -44.44} {
            puts [format "%s: %s reads %.1f ps early, past the limit; not mended here" $tag $inst $offset]
            incr skipped
        }
    }
    puts [format "%s: %d port registers, mean %.1f ps, latest %+.1f ps, earliest %+.1f ps" $tag \
        [dict size $offsets] $mean $latest $earliest]
    set plan [port_move_plan $offsets $port_late_limit]
} elseif {$corner in {FF TT}} {
    # Endpoints and slacks first: a later timing query invalidates the path objects that the search returned
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 \
            -endpoint_path_count 1] {
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach end $ends {
        lassign $end name slack
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            puts "$tag: output port $name reads $slack ps of hold; not repaired here"
            incr skipped
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup eq "INF" || $setup < $setup_guard} {
            puts "$tag: $name reads $slack ps of hold and $setup ps of setup; not repaired here"
            incr skipped
            continue
        }
        set need [expr {$hold_margin - $slack + 8}]
        set chosen ""
        foreach {cell delay} $delay_cells {
            if {$delay >= $need} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} {
            set chosen [lindex $delay_cells end-1]
        }
        lappend plan [format "hold %s %s %.1f" $name $chosen $slack]
    }
}
if {$corner eq "TT"} {
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $clock_slew_limit} continue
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
        # A register on a net that also feeds the tree's own buffers (BUFx12f, BUFx16f, BUFx24) hangs on a
        # trunk of the tree, whose wires are long wherever the register stands, so it gets a clock buffer of
        # its own beside it
        if {$tree_buffers > 0} {
            lappend plan [format "clockbuf %s %.1f" [$inst getName] $slew]
            continue
        }
        if {[llength $xs] == 0} {
            puts "$tag: [$inst getName] reads $slew ps of clock slew and has no other load; not moved"
            incr skipped
            continue
        }
        set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
        set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
        lappend plan [format "move %s %d %d %.1f" [$inst getName] $x $y $slew]
    }
}
puts "$tag: [llength $plan] edits planned, $skipped misses left"
foreach line $plan {
    puts "$tag: $line"
}
if {!$check} {
    set f [open $out/$::env(TOUCHUP_PLAN) w]
    foreach line $plan {
        puts $f $line
    }
    close $f
}
