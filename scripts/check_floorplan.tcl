# Floorplan and scan targets
set target_utilization 0.54
set target_keepout_fraction 0.25
set target_chains 16
set target_chain_spread 0.01
set target_top_layer M7
set target_supply_layers {M8 M9}

set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source $settings
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[file extension $::env(CHECK_DB)] eq ".def"} {
    read_def $::env(CHECK_DB)
} else {
    read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok item detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "check: %-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Settings of the flow
result [expr {$core_utilization <= $target_utilization}] "settings utilization" "core_utilization $core_utilization"
result [expr {$keepout_fraction == $target_keepout_fraction}] "settings keep-out" "keepout_fraction $keepout_fraction"
result [expr {$scan_chain_count == $target_chains}] "settings scan chains" "scan_chain_count $scan_chain_count"
result [expr {$max_routing_layer eq $target_top_layer && $min_routing_layer in {M1 M2}}] "settings routing layers" \
    "signals $min_routing_layer to $max_routing_layer"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($ratio - 1.2) < 0.01}] "outline ratio" [format "%s x %s um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]

# Utilization: cells, taps and macros over the core
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION)} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
    result [expr {$utilization <= $target_utilization}] "utilization" [format "%.2f%%" [expr {100 * $utilization}]]
}

# Keep-out: empty, with a hard placement blockage and routing blockages on M1 to M4
set side [expr {round($target_keepout_fraction * [$die dx])}]
set kx1 [expr {[$die xMax] - $side}]
set ky1 [expr {[$die yMax] - $side}]
set kx2 [$die xMax]
set ky2 [$die yMax]
set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $kx1 $ky1 $kx2 $ky2]} {
        lappend inside [$inst getName]
    }
}
result [expr {[llength $inside] == 0}] "keep-out empty" "[llength $inside] instances in [um $side] um square [lrange $inside 0 4]"
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
        set covered 1
    }
}
result $covered "keep-out placement" "hard placement blockage over the square"
foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $kx1 && [$box yMin] <= $ky1 \
                && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
            set covered 1
        }
    }
    result $covered "keep-out $layer" "routing blockage over the square"
}

# Pin sides
set sides {
    left {rsp_*}
    bottom {cmd_* desc_* clk rst_n}
    right {drain_* cpl_*}
    top {ring_* tck tms tdi tdo trst_n scan_* test_mode}
}
set wrong {}
set unplaced {}
set layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend unplaced $name
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    dict incr layers $layer
    set edge [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
    if {$edge ne $expected || [overlaps $box $kx1 $ky1 $kx2 $ky2]} {
        lappend wrong "$name:$edge"
    }
}
result [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] "pin sides" \
    "[llength $wrong] on a wrong side or in the keep-out [lrange $wrong 0 4], [llength $unplaced] unplaced"
set high {}
dict for {layer count} $layers {
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {$level > [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]} {
        lappend high $layer
    }
}
result [expr {[llength $high] == 0}] "pin layers" "pins on [dict keys $layers]"

# Signal wiring stays on M7 and below, supply reaches M8 and M9
set high {}
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {[$net getSigType] in {POWER GROUND}} {
                dict incr supply_layers $layer
            } elseif {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend high [$net getName]
            }
        }
    }
}
result [expr {[llength $high] == 0}] "signal layers" "[llength $high] signal shapes above $target_top_layer"
set missing {}
foreach layer $target_supply_layers {
    if {![dict exists $supply_layers $layer]} {
        lappend missing $layer
    }
}
result [expr {[llength $missing] == 0}] "supply mesh" "supply on [lsort [dict keys $supply_layers]]"

# Macros: legal, placed by bank, facing pairs
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}
            || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
            || [$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal [$inst getName]
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box {*}[lmap v {xMin yMin xMax yMax} {[$other getBBox] $v}]]} {
            lappend illegal "[$inst getName]*[$other getName]"
        }
    }
}
result [expr {[llength $macros] == 14 && [llength $illegal] == 0}] "macros legal" "[llength $macros] macros, illegal: [lrange $illegal 0 3]"

proc pin_edge {inst} {
    return [expr {[$inst getOrient] in {MY R180} ? "right" : "left"}]
}

proc facing {west east} {
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    return [expr {[pin_edge $west] eq "right" && [pin_edge $east] eq "left" && $gap > 0 && $gap < 30 * 1000
        && [[$west getBBox] yMin] == [[$east getBBox] yMin]}]
}

set bad {}
set context ""
set tag_map ""
for {set bank 0} {$bank < 4} {incr bank} {
    set data0 [$block findInst "u_bank$bank.u_data0.u_ram"]
    set data1 [$block findInst "u_bank$bank.u_data1.u_ram"]
    set check [$block findInst "u_bank$bank.u_check.u_ram"]
    if {$data0 eq "NULL" || $data1 eq "NULL" || $check eq "NULL"} {
        lappend bad "bank$bank:missing"
        continue
    }
    if {![facing $data0 $data1]} {
        lappend bad "bank$bank:not facing"
    }
    set beside [expr {abs([[$check getBBox] xMin] - [[$data1 getBBox] xMax]) < 20000 || abs([[$data0 getBBox] xMin] - [[$check getBBox] xMax]) < 20000}]
    if {!$beside} {
        lappend bad "bank$bank:check bits apart"
    }
    set north [expr {[[$data0 getBBox] yMin] > [$die yMax] / 2}]
    if {$north != ($bank >= 2)} {
        lappend bad "bank$bank:wrong row"
    }
    if {$north && [[$check getBBox] xMax] > $kx1} {
        lappend bad "bank$bank:under the keep-out"
    }
}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        set tag_map $inst
    } elseif {$master eq "fakeram_256x128" && ![string match u_bank* [$inst getName]]} {
        set context $inst
    }
}
if {$context eq "" || $tag_map eq "" || ![facing $context $tag_map]} {
    lappend bad "context and tag map not facing"
} elseif {[[$context getBBox] xMax] > [$die xMax] / 2 || [[$context getBBox] yMin] > [$die yMax] / 2} {
    lappend bad "context RAM not in the southwest"
}
result [expr {[llength $bad] == 0}] "macro arrangement" "[expr {[llength $bad] ? $bad : {banks face across their channels, rows and southwest pair as planned}}]"

# Scan chains: the file's order, traced through the netlist
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
    set chains {}
    set file [open $::env(CHECK_CHAINS)]
    while {[gets $file line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign [regexp -all -inline {\S+} $line] chain position name
        if {$position eq "-"} continue
        dict lappend chains $chain $name
    }
    close $file
    set lengths [lmap {chain names} $chains {llength $names}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    result [expr {[dict size $chains] == $target_chains}] "scan chain count" "[dict size $chains] chains"
    result [expr {$longest <= (1.0 + $target_chain_spread) * $shortest}] "scan chain lengths" "$shortest to $longest flops"

    # Follow each chain from scan_in through SI and QN to scan_out, across
    # buffers that repair added and the lockup latches
    proc reach {net} {
        set nets [list $net]
        set seen {}
        set found {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                lappend found "port [$bterm getName]"
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match BUF* $master] && $pin eq "A"} {
                    lappend nets [[$inst findITerm Y] getNet]
                } elseif {[string match DLL* $master] && $pin eq "D"} {
                    lappend nets [[$inst findITerm Q] getNet]
                } elseif {$pin eq "SI"} {
                    lappend found "flop [$inst getName]"
                }
            }
        }
        return $found
    }
    set broken {}
    dict for {chain names} $chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach name $names {
            if {"flop $name" ni [reach $net]} {
                lappend broken "$chain:$name"
                break
            }
            set net [[[$block findInst $name] findITerm QN] getNet]
        }
        if {[lsearch $broken "$chain:*"] < 0 && "port scan_out\[$chain\]" ni [reach $net]} {
            lappend broken "$chain:scan_out"
        }
    }
    result [expr {[llength $broken] == 0}] "scan chain netlist" "[expr {[llength $broken] ? "broken at [lrange $broken 0 3]" : "every chain traced from scan_in to scan_out"}]"
}

puts "check: $failures failed"
if {$failures} {
    exit 1
}
