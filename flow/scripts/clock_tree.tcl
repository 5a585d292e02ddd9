# Clock trees and repair after them
source flow/scripts/load_corners.tcl
read_db $out/clock_gates.odb
source flow/scripts/constraints.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Model clock wires on M5, where the trees are routed
set_wire_rc -clock -layer M5

# The driver instance of a net, or ""
proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Use a stronger clock multiplexer
set mux [$block findInst u_clock_mux_core.u_clock_ao]
$mux swapMaster [$db findMaster $clock_mux_cell]

# Size the clock gates by their registers
# Each gate drives its own registers with no buffer below it, so its output must carry up to clock_gate_group
# clock pins at the clock slew limit.
set gate_sizes {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    set cell [expr {$sinks > $clock_gate_small ? $clock_gate_large_cell : $clock_gate_small_cell}]
    $inst swapMaster [$db findMaster $cell]
    dict incr gate_sizes $cell
}
dict for {cell count} $gate_sizes {
    puts "clock_tree: $count clock gates on $cell"
}

# Detach the macro clock pins
# The tree builder puts macros on a tree of their own, clocked well ahead of the registers,
# so they get buffers of their own once the trees stand.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $inst $pin [$pin getNet]]
    $pin disconnect
}

# Build trees only on the nets ahead of the clock gates
# The gates drive their registers directly, so the tree builder sees each gate as one sink and adds no delay
# buffers to balance trees below the gates.
set tree_nets [list [[$block findBTerm tck] getNet]]
foreach name {u_clock_mux_core.u_clock_ao u_clock_mux_ring.u_clock_ao} {
    lappend tree_nets [[[$block findInst $name] findITerm Y] getNet]
}
set tree_net_names [lsort -unique [lmap net $tree_nets {$net getName}]]
puts "clock_tree: trees on [join $tree_net_names {, }]"
clock_tree_synthesis -clk_nets $tree_net_names -sink_clustering_enable \
    -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter \
    -root_buf $clock_root_cell -buf_list $clock_buffer_cells -repair_clock_nets

# Buffer the clk port where it enters
# The port's model driver (BUFx2) took 119 ps to reach the multiplexer, which the tree builder leaves near the
# middle of the die. A strong buffer at the pin drives that wire instead.
set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clk_pin getBBox]
set core [$block getCoreArea]
set input_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000) / 1000.0}]
set input_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 2000) / 1000.0}]
insert_buffer -load_pins [get_pins u_clock_mux_core.u_clock_ao/A1] -buffer_cell $clock_input_cell \
    -location [list $input_x $input_y] -buffer_name clk_input_buffer -net_name clk_input
puts [format "clock_tree: clk input buffer at (%.1f, %.1f) um" $input_x $input_y]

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
    if {$cell eq "" || ![string match ICG* [[$cell getMaster] getName]]} { return "" }
    return $cell
}

# The earliest clock pin arrival of the registers that drive a macro's inputs, through inverters and buffers
proc macro_register_arrival {inst} {
    set earliest ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set cell [net_driver [$iterm getNet]]
        while {$cell ne "" && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
            set cell [net_driver [[$cell findITerm A] getNet]]
        }
        if {$cell eq "" || [$cell findITerm CLK] eq "NULL"} continue
        set arrival [get_property [get_pins [$cell getName]/CLK] arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return $earliest
}

# Clock each macro ahead of its write registers
# The fakeram views ask for 50 ps of hold on every input at every corner, and write data comes straight from
# registers. Each macro gets a BUFx24 beside its clock pin, first fed from the net ahead of the leaf buffer of
# the clock gate of its first write-data register. While the macro arrives less than macro_clock_lead ahead of
# that gate's output at SS, its buffer moves one tree level up, and it goes back down if that made the lead
# smaller. Hung on the leaf ahead of the gate, the macros arrived with their registers and 2,122 write-data
# pins missed hold at FF. Measured against the earliest register on any input instead, the buffers climbed to
# the second level of the tree, and their long input wires slowed 2,000 gates by 20 to 60 ps.
# The x, in database units, midway between the M5 VDD and VSS straps nearest to x0 on the macro's outer side
# (side < 0: west of the macro, side > 0: east) at height y. On a rail piece that ends at a macro halo the
# rails reach an M5 strap only at its far end: with a BUFx24 at 3 um from the macro on such a piece, the
# closure layout read 3.21% VSS drop against 2.4% (signoff/pending, ir), and the same buffer drew the worst
# drop of the power grid study (runs/power_grid.rst). Under the strap pair its rail current goes straight up.
proc strap_x {net x0 y side box} {
    set best ""
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getName] ne "M5"} continue
            if {[$wire getDY] < [$wire getDX]} continue
            if {$y < [$wire yMin] || $y > [$wire yMax]} continue
            set cx [expr {([$wire xMin] + [$wire xMax]) / 2}]
            if {$side < 0 && $cx >= [$box xMin]} continue
            if {$side > 0 && $cx <= [$box xMax]} continue
            if {$best eq "" || abs($cx - $x0) < abs($best - $x0)} {
                set best $cx
            }
        }
    }
    return $best
}
proc strap_pair_x {x0 y side box} {
    set block [ord::get_db_block]
    set vss [strap_x [$block findNet VSS] $x0 $y $side $box]
    if {$vss eq ""} {
        error "clock_tree: no M5 VSS strap beside the macro at [expr {$x0 / 1000.0}] um"
    }
    set vdd [strap_x [$block findNet VDD] $vss $y $side $box]
    if {$vdd eq "" || abs($vdd - $vss) > 5000} {
        error "clock_tree: no M5 VDD strap within 5 um of the VSS strap at [expr {$vss / 1000.0}] um"
    }
    return [expr {($vss + $vdd) / 2}]
}

set macro_index 0
set macro_feeds {}
foreach entry $macro_clocks {
    lassign $entry inst pin root
    set gate [write_data_gate $inst]
    if {$gate eq ""} {
        error "clock_tree: no clock gate found ahead of the write data of [$inst getName]"
    }
    set net [[$gate findITerm CLK] getNet]
    set driver [net_driver $net]
    if {$driver ne "" && [string match BUFx* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_cell] "macro_clkbuf_[incr macro_index]"]
    set macro_net [odb::dbNet_create $block "macro_clknet_$macro_index"]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net
    # Beside the clock pin, on the macro's outer side, under the nearest M5 supply strap pair there;
    # legalization moves it onto a free site
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -3000 : 3000}]
    set bx [strap_pair_x [expr {int($x) + $side}] [expr {int($y)}] $side $box]
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {$bx - $width / 2}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend macro_feeds [list $inst $gate $buffer]
}
set_propagated_clock [all_clocks]
set settled {}
set last_lead {}
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set moved 0
    foreach feed $macro_feeds {
        lassign $feed inst gate buffer
        if {[dict exists $settled [$inst getName]]} continue
        set lead [expr {[get_property [get_pins [$gate getName]/GCLK] arrival_max_rise] - \
            [get_property [get_pins [$inst getName]/clk] arrival_max_rise]}]
        set input [$buffer findITerm A]
        if {[dict exists $last_lead [$inst getName]] && $lead < [lindex [dict get $last_lead [$inst getName]] 0]} {
            $input disconnect
            $input connect [lindex [dict get $last_lead [$inst getName]] 1]
            dict set settled [$inst getName] 1
            continue
        }
        if {$lead >= $macro_clock_lead} {
            dict set settled [$inst getName] 1
            continue
        }
        set driver [net_driver [$input getNet]]
        if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} {
            dict set settled [$inst getName] 1
            continue
        }
        dict set last_lead [$inst getName] [list $lead [$input getNet]]
        $input disconnect
        $input connect [[$driver findITerm A] getNet]
        incr moved
    }
    puts "clock_tree: round $round, $moved macro buffers moved one tree level up"
    if {!$moved} break
}
estimate_parasitics -placement
foreach feed $macro_feeds {
    lassign $feed inst gate buffer
    set lead [expr {[get_property [get_pins [$gate getName]/GCLK] arrival_max_rise] - \
        [get_property [get_pins [$inst getName]/clk] arrival_max_rise]}]
    set input_lead [expr {[macro_register_arrival $inst] - [get_property [get_pins [$inst getName]/clk] arrival_max_rise]}]
    puts [format "clock_tree: %s on %s from %s, %.1f ps ahead of %s, %.1f ps ahead of its earliest input register" \
        [$inst getName] [$buffer getName] [[[$buffer findITerm A] getNet] getName] $lead [$gate getName] $input_lead]
}

# Legalize the tree buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1

write_db $out/clock_tree.odb
