# Clock trees and repair after them
source flow/scripts/load_corners.tcl
read_db $out/clock_gates.odb
source flow/scripts/constraints.tcl

# Model clock wires on M5, where the trees are routed
set_wire_rc -clock -layer M5

# Detach the macro clock pins
# The tree builder puts macros on a tree of their own, clocked well ahead of the registers,
# so they are hung on register leaves once the trees stand.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $inst $pin [$pin getNet]]
    $pin disconnect
}

# Build the trees for clk, ring_clk and tck
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}

# Find the root net above a clock net, through tree buffers
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return $net }
        set master [[$driver getInst] getMaster]
        if {![string match BUFx* [$master getName]] && ![string match CLKBUF* [$master getName]]} { return $net }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
    }
}

# Collect the register leaves of each root
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} continue
    dict set leaves [$net getName] [list $net [[clock_root $net] getName] [$driver getInst]]
}

# The driver instance of a net, or ""
proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The clock gate above the register that drives a macro's first write-data pin, through inverters and buffers
proc write_data_gate {inst} {
    set pin [$inst findITerm {wd_in[0]}]
    if {$pin eq "NULL"} { return "" }
    set cell [net_driver [$pin getNet]]
    while {$cell ne "" && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
        set cell [net_driver [[$cell findITerm A] getNet]]
    }
    if {$cell eq "" || ![string match SDFH* [[$cell getMaster] getName]]} { return "" }
    set cell [net_driver [[$cell findITerm CLK] getNet]]
    while {$cell ne "" && [string match BUF* [[$cell getMaster] getName]]} {
        set cell [net_driver [[$cell findITerm A] getNet]]
    }
    if {$cell eq "" || ![string match ICG* [[$cell getMaster] getName]]} { return "" }
    return $cell
}

# Give each macro a clock buffer of its own
# A macro's clock pin loads 25 fF. Hung on the nearest register leaf (up to 82 um away), the macros were clocked
# 115 to 200 ps after their registers at the fast corner, against a hold time of 50 ps; on a BUFx4 fed from the
# net above that leaf, the worst hold on write data was still -93 ps, behind write registers on early gate
# groups. Each macro now gets a BUFx12f beside its clock pin, fed from the ungated net ahead of the clock gate of
# the register that drives its first write-data pin: the macro is clocked a little before those registers, the
# BUFx12f standing in for the gate and its branch (worst write-data hold -30 ps before repair). Where no such gate
# is found, the buffer is fed from the net above the nearest register leaf of the macro's own root.
set db [ord::get_db]
set macro_index 0
foreach entry $macro_clocks {
    lassign $entry inst pin root
    lassign [$pin getAvgXY] found x y
    set gate [write_data_gate $inst]
    if {$gate ne ""} {
        set parent [[$gate findITerm CLK] getNet]
        set source "the net ahead of [$gate getName]"
    } else {
        set best ""
        set best_distance 1e30
        dict for {name leaf} $leaves {
            lassign $leaf net leaf_root driver
            if {$leaf_root ne [$root getName]} continue
            lassign [$driver getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "clock_tree: no register leaf of [$root getName] for [$inst getName]" }
        set parent [[[lindex [dict get $leaves [$best getName]] 2] findITerm A] getNet]
        set source "the net above [$best getName]"
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] "macro_clkbuf_[incr macro_index]"]
    set net [odb::dbNet_create $block "macro_clknet_$macro_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    # Beside the clock pin, on the macro's outer side; legalization moves it onto a free site
    set box [$inst getBBox]
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -3000 : 3000}]
    $buffer setLocation [expr {int($x) + $side}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts "clock_tree: [$inst getName] on [$buffer getName] from [$parent getName], $source"
}
if {$macro_index != 14} { error "clock_tree: $macro_index macros found, 14 expected" }

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1

write_db $out/clock_tree.odb
