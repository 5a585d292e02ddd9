# Abstract placed as a macro
source flow/settings.tcl
set lef $::env(CHECK_LEF)
set netlist $::env(CHECK_NETLIST)
set work $::env(CHECK_WORK)
set failures 0

proc result {ok item detail} {
    global failures
    puts "check-views: [expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} {
        incr failures
    }
}

# Read the ports of the netlist view
set ports {}
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} continue
    if {$high eq ""} {
        dict set ports $name [list $direction {}]
    } else {
        dict set ports $name [list $direction [list $high $low]]
    }
}
close $file
set bits {}
dict for {name entry} $ports {
    lassign $entry direction range
    if {![llength $range]} {
        dict set bits $name $direction
        continue
    }
    lassign $range high low
    for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
        dict set bits "$name\[$index\]" $direction
    }
}
puts "check-views: [dict size $bits] port bits in [file tail $netlist]"

# Read the technology, a site and the abstract
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $lef
set master [[ord::get_db] findMaster mimas_wdf]
if {$master eq "NULL"} {
    result 0 "abstract [file tail $lef]" "no macro mimas_wdf"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
result [expr {[$master getType] eq "BLOCK" && $width > 0 && $height > 0}] "abstract [file tail $lef]" \
    "class [$master getType], [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"

# Hold the pins to the netlist's ports
# A signal pin must reach the outline on M4 at the west or east edge, or on M5 at the south or north edge.
set signal {}
set supply {}
set misplaced {}
set wrong_direction {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply $name $shapes
        continue
    }
    dict set signal $name [string tolower [$mterm getIoType]]
    if {[dict exists $bits $name] && [dict get $bits $name] ne [string tolower [$mterm getIoType]]} {
        lappend wrong_direction $name
    }
    set placed 0
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {($layer eq "M4" && ($x1 == 0 || $x2 == $width)) || ($layer eq "M5" && ($y1 == 0 || $y2 == $height))} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend misplaced $name
    }
}
set missing [lmap name [dict keys $bits] {expr {[dict exists $signal $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $signal] {expr {[dict exists $bits $name] ? [continue] : $name}}]
result [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $wrong_direction] == 0}] "signal pins" \
    "[dict size $signal] pins for [dict size $bits] ports, missing [llength $missing] [join [lrange $missing 0 2] { }],\
    extra [llength $extra] [join [lrange $extra 0 2] { }], wrong direction [llength $wrong_direction] [join [lrange $wrong_direction 0 2] { }]"
result [expr {[llength $misplaced] == 0 && [dict size $signal] > 0}] "pin sides" \
    "[llength $misplaced] pins off the outline or on the wrong layer for their side [join [lrange $misplaced 0 2] { }]"

# Supply pins on M9 only
set supply_ok [expr {[lsort [dict keys $supply]] eq {VDD VSS}}]
set counts {}
dict for {name shapes} $supply {
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    if {$layers ne "M9"} {
        set supply_ok 0
    }
    lappend counts "$name [llength $shapes]"
}
result $supply_ok "supply pins" "[join $counts {, }] shapes on M9"

# Every bump feed point lies on a supply pin of its net, and every supply pin has feed points
set file [open $::env(CHECK_BUMPS)]
set text [read $file]
close $file
set stray {}
set fed {}
set points 0
foreach net {VDD VSS} {
    if {![regexp [format {sources\.%s = (\[[^\n]*\])} $net] $text -> list]} continue
    foreach {match x y} [regexp -all -inline {\["M9", *([0-9.]+), *([0-9.]+)\]} $list] {
        incr points
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set found 0
        set index 0
        foreach shape [expr {[dict exists $supply $net] ? [dict get $supply $net] : {}}] {
            lassign $shape layer x1 y1 x2 y2
            if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
                set found 1
                dict set fed $net,$index 1
            }
            incr index
        }
        if {!$found} {
            lappend stray "$net ($x, $y)"
        }
    }
}
set shapes [expr {[llength [dict get $supply VDD]] + [llength [dict get $supply VSS]]}]
result [expr {$points > 0 && [llength $stray] == 0 && [dict size $fed] == $shapes}] "bump landing" \
    "$points feed points, [llength $stray] off the supply pins [join [lrange $stray 0 1] { }], [dict size $fed] of $shapes pins fed"

# Obstructions: the whole outline on M1 to M8, with the keep-out square open on M1 to M4
set side [expr {round(ceil($keepout_fraction * $width / double($dbu) / 0.27) * 0.27 * $dbu)}]
set keepout [list [expr {$width - $side}] [expr {$height - $side}] $width $height]
set area {}
set intrusions {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set before [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0.0}]
    dict set area $layer [expr {$before + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    lassign $keepout kx1 ky1 kx2 ky2
    if {$layer in {M1 M2 M3 M4} && [$box xMax] > $kx1 && [$box xMin] < $kx2 && [$box yMax] > $ky1 && [$box yMin] < $ky2} {
        lappend intrusions $layer
    }
}
set outline [expr {double($width) * $height}]
set open [expr {double($side) * $side}]
set short {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    set expected [expr {$layer in {M1 M2 M3 M4} ? $outline - $open : $outline}]
    set covered [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0.0}]
    if {abs($covered - $expected) > 1.0} {
        lappend short $layer
    }
}
result [expr {[llength $short] == 0 && [llength $intrusions] == 0}] "obstructions" \
    "keep-out [expr {$side / double($dbu)}] um square, layers not covered as expected: [join $short { }],\
    blocked inside the keep-out: [join [lsort -unique $intrusions] { }]"

# Write a wrapper that instantiates the block
file mkdir $work
set wrapper $work/mimas_wdf_top.v
set file [open $wrapper w]
puts $file "module mimas_wdf_top ([join [dict keys $ports] {, }]);"
dict for {name entry} $ports {
    lassign $entry direction range
    puts $file "    $direction [expr {[llength $range] ? "\[[join $range :]\] " : ""}]$name;"
}
puts $file "    mimas_wdf u_block ([join [lmap name [dict keys $ports] {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file

# Place the block in a die of its own
read_verilog $wrapper
link_design mimas_wdf_top
set margin 20.0
set die_width [expr {$width / double($dbu) + 2 * $margin}]
set die_height [expr {$height / double($dbu) + 2 * $margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 5 5 [expr {$die_width - 5}] [expr {$die_height - 5}]]
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
set block [ord::get_db_block]
set inst [$block findInst u_block]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
# place_macro snaps the block's pins to the tracks, so the origin may move by a fraction of a micron.
set snap [expr {0.5 * $dbu}]
result [expr {[$inst isPlaced] && abs($x - $margin * $dbu) <= $snap && abs($y - $margin * $dbu) <= $snap}] "placement" \
    "u_block $status at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um in a $die_width x $die_height um die"

# Every signal pin of the placed block is connected and has its shapes inside the die
set die [$block getDieArea]
set unconnected {}
set outside {}
set connected 0
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
        lappend unconnected [$mterm getName]
        continue
    }
    incr connected
    set box [$iterm getBBox]
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax] ||
        [$box xMax] <= [$box xMin]} {
        lappend outside [$mterm getName]
    }
}
result [expr {[llength $unconnected] == 0 && [llength $outside] == 0 && $connected == [dict size $bits]}] "placed pins" \
    "$connected connected of [dict size $bits], unconnected [llength $unconnected] [join [lrange $unconnected 0 2] { }],\
    outside the die [llength $outside] [join [lrange $outside 0 2] { }]"

puts "check-views: [expr {$failures ? "FAIL" : "PASS"}] abstract session, $failures failed"
exit [expr {$failures ? 1 : 0}]
