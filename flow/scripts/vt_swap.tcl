# Threshold-voltage swaps on the routed database
# The kit's RVT and LVT twins differ only in their implant layer (same outline, pins and obstructions in the
# cell LEFs), so a swap needs no new wire: the routed wires, and the parasitics extracted from them, stay as
# they are. This stage times the final wires, which the ECO's corner sessions could only estimate for the nets
# that they changed.
#   VT_STEP=setup (ECO_CORNER=SS): RVT cells on the data paths that end under the setup margin become LVT, the
#     worst endpoints first, round by round, until no endpoint is under the margin or no RVT cell is left on them.
#     A path's launch and capture registers are swapped only once its logic is all LVT. Clock gates, latches and
#     clock buffers keep their cells, so no clock arrival moves.
#   VT_STEP=hold (ECO_CORNER=FF or TT): a hold path under the margin that runs through a cell swapped by the
#     setup step gets that cell back as RVT. A hold path still under the margin then gets its LVT logic cells as
#     RVT where every path through the cell has at least 300 ps of setup slack at the loaded corner (the worst
#     setup slack at FF is 136 ps on a path that has 10 ps at SS, so 300 ps at FF leaves the slow corner met).
#     ECO_MODE names a sign-off mode's constraints (flow/constraints/MODE.sdc) in place of the flow's.
# Every session reads the routed database (eco_routed.odb) and gives its cells the masters that the earlier
# steps chose (VT_IN, a list of instance and master; none for the first step), and it writes the masters that
# differ from the routed database's to VT_OUT. It writes no database: extract_parasitics drops the router's
# patch shapes from the wires in memory, and the third closure run's final database, written after it, had 5
# of the routed database's 224,783 patches (sign-off drc: V1.M2.EN.2 on bare V1 and V2 stacks, and the
# router's rule check: corner spacing). finish.tcl gives the routed database the last list's masters.
# The swapped cells are listed in VT_LIST.
source flow/scripts/load_corner.tcl
source flow/scripts/extract.tcl
set step $::env(VT_STEP)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "flow"}]
set tag vt_${step}[expr {$mode eq "flow" ? "" : "_$mode"}]_[string tolower $corner]
set swap_list $out/$::env(VT_LIST)

read_db $out/eco_routed.odb
set block [ord::get_db_block]
# The routed database's masters, and those that the earlier steps chose
set routed_master [dict create]
foreach inst [$block getInsts] {
    dict set routed_master [$inst getName] [[$inst getMaster] getName]
}
if {$::env(VT_IN) ne ""} {
    source flow/scripts/vt_apply.tcl
    vt_apply $block $out/$::env(VT_IN)
}
source $platform_dir/setRC.tcl
extract_routed $out/${tag}.spef
set ::clock_tree_built 1
if {$mode eq "flow"} {
    source flow/scripts/constraints.tcl
} else {
    if {$step ne "hold"} {
        error "vt_swap: a sign-off mode's constraints serve the hold step only"
    }
    read_sdc flow/constraints/$mode.sdc
}
set_propagated_clock [all_clocks]

# Margins in ps, the SDC's unit: setup is repaired to +10 ps, hold is kept at 0 or better
set setup_margin 10
set hold_margin 0

proc figures {label} {
    set hold [sta::worst_slack_cmd min]
    set setup [sta::worst_slack_cmd max]
    puts [format "%s: %s %s: setup %.1f ps (%d endpoints, TNS %.3f ns), hold %.1f ps (%d endpoints, TNS %.3f ns)" \
        $::tag $::corner $label [expr {$setup * 1e12}] [sta::endpoint_violation_count max] \
        [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {$hold * 1e12}] \
        [sta::endpoint_violation_count min] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
}

# The instances on a path's data arrival, launch register included
proc path_instances {path} {
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [get_cells -of_objects $pin]
        if {$inst ne ""} {
            lappend found [get_full_name $inst]
        }
    }
    return [lsort -unique $found]
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc master_of {name} {
    return [get_property [get_cells [escaped $name]] ref_name]
}

proc swap_to {name master} {
    replace_cell [get_cells [escaped $name]] $master
}

figures before
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $reports/${tag}_before_max.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $reports/${tag}_before_min.txt

if {$step eq "setup"} {
    if {$corner ne "SS"} {
        error "vt_swap: the setup step runs at SS, not $corner"
    }
    set swapped [dict create]
    for {set round 1} {$round <= 30} {incr round} {
        set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 400 \
            -endpoint_path_count 1]
        if {[llength $paths] == 0} break
        set changed 0
        foreach path $paths {
            # The path's logic first; its launch and capture registers only once no RVT logic is left on it
            set logic {}
            set registers {}
            foreach name [path_instances $path] {
                if {[dict exists $swapped $name]} continue
                set master [master_of $name]
                if {![string match *_ASAP7_75t_R $master] || [regexp {^(DHL|DLL|ICG|fakeram)} $master]} continue
                set twin [string range $master 0 end-1]L
                if {[llength [get_lib_cells -quiet */$twin]] == 0} continue
                if {[regexp {^(SDF|DFF)} $master]} {
                    lappend registers [list $name $master $twin]
                } else {
                    lappend logic [list $name $master $twin]
                }
            }
            foreach entry [expr {[llength $logic] ? $logic : $registers}] {
                lassign $entry name master twin
                swap_to $name $twin
                dict set swapped $name $master
                incr changed
            }
        }
        puts [format "%s: round %d, %d endpoints under the margin, %d cells swapped, worst setup %.1f ps" \
            $tag $round [llength $paths] $changed [expr {[sta::worst_slack_cmd max] * 1e12}]]
        if {$changed == 0} break
    }
    set f [open $swap_list w]
    dict for {name master} $swapped {
        puts $f "$name $master"
    }
    close $f
    puts "$tag: [dict size $swapped] cells swapped to LVT in all"
} elseif {$step eq "hold"} {
    set swapped [dict create]
    set f [open $swap_list]
    foreach line [split [string trim [read $f]] \n] {
        if {$line ne ""} {
            dict set swapped [lindex $line 0] [lindex $line 1]
        }
    }
    close $f
    set reverted 0
    for {set round 1} {$round <= 10} {incr round} {
        set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 400 \
            -endpoint_path_count 1]
        # Names first: a swap invalidates the path objects that the search returned
        set names {}
        foreach path $paths {
            lappend names {*}[path_instances $path]
        }
        set changed 0
        foreach name [lsort -unique $names] {
            if {![dict exists $swapped $name]} continue
            set master [dict get $swapped $name]
            if {[master_of $name] eq $master} continue
            swap_to $name $master
            incr changed
            incr reverted
        }
        if {$changed == 0} break
        puts [format "%s: round %d, %d cells back to RVT, worst hold %.1f ps" $tag $round $changed \
            [expr {[sta::worst_slack_cmd min] * 1e12}]]
    }
    puts "$tag: $reverted swapped cells set back to RVT"
    # LVT logic that the earlier stages chose, on hold paths still under the margin, where setup can spare it.
    # Pin slacks are in ps; a pin that no path times reads a very large slack.
    set slowed [dict create]
    set setup_guard 300
    for {set round 1} {$round <= 10} {incr round} {
        set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 400 \
            -endpoint_path_count 1]
        set names {}
        foreach path $paths {
            lappend names {*}[path_instances $path]
        }
        # Every candidate's setup slack is read before any swap changes the timing
        set candidates {}
        foreach name [lsort -unique $names] {
            set master [master_of $name]
            if {![string match *_ASAP7_75t_L $master] || [regexp {^(DHL|DLL|ICG|SDF|DFF|fakeram)} $master]} {
                continue
            }
            set twin [string range $master 0 end-1]R
            if {[llength [get_lib_cells -quiet */$twin]] == 0} continue
            set worst_setup 1e30
            foreach pin [get_pins -of_objects [get_cells [escaped $name]] -filter "direction == output"] {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack ne "INF" && $slack < $worst_setup} {
                    set worst_setup $slack
                }
            }
            if {$worst_setup >= $setup_guard} {
                lappend candidates [list $name $master $twin]
            }
        }
        set changed 0
        foreach entry $candidates {
            lassign $entry name master twin
            swap_to $name $twin
            dict set slowed $name $master
            incr changed
        }
        if {$changed == 0} break
        puts [format "%s: round %d, %d LVT cells to RVT, worst hold %.1f ps" $tag $round $changed \
            [expr {[sta::worst_slack_cmd min] * 1e12}]]
    }
    puts "$tag: [dict size $slowed] LVT cells set to RVT on hold paths"
    set f [open $out/${tag}_slowed.txt w]
    dict for {name master} $slowed {
        puts $f "$name $master"
    }
    close $f
    # The list keeps only the cells that stay LVT
    set f [open $swap_list w]
    dict for {name master} $swapped {
        if {[master_of $name] ne $master} {
            puts $f "$name $master"
        }
    }
    close $f
} else {
    error "vt_swap: VT_STEP must be setup or hold, not '$step'"
}

figures after
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $reports/${tag}_after_max.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $reports/${tag}_after_min.txt
# The masters that differ from the routed database's; no database is written (see above)
set f [open $out/$::env(VT_OUT) w]
set differing 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $routed_master [$inst getName]]} {
        puts $f "[$inst getName] $master"
        incr differing
    }
}
close $f
puts "$tag: $differing cells differ from the routed database's masters ($::env(VT_OUT))"
