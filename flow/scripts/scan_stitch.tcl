# Scan stitching
source flow/scripts/load.tcl
read_db $out/global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net back to its source port, through the functional side
# of the clock muxes, so that domains are those before the test mux.
set sources {}
proc clock_source {net} {
    global sources
    set name [$net getName]
    if {[dict exists $sources $name]} {
        return [dict get $sources $name]
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    if {$source eq ""} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            foreach pin {CLK A1 A} {
                set input [[$driver getInst] findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set source [clock_source [$input getNet]]
                    break
                }
            }
        }
    }
    if {$source eq ""} {
        error "scan_stitch: no clock port behind net $name"
    }
    dict set sources $name $source
    return $source
}

# Collect scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop_cell} continue
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $inst $x $y]
}
set domains [lsort [dict keys $flops]]
set domains [concat [lsearch -all -inline $domains clk] [lsearch -all -inline -not $domains clk]]
dict for {domain members} $flops {
    puts "scan_stitch: $domain [llength $members] flops"
}

# Order each domain along horizontal bands, alternating direction
set die [$block getDieArea]
set bands [expr {2 * $scan_chain_count}]
set band_height [expr {[$die dy] / double($bands)}]
set order {}
foreach domain $domains {
    set keyed {}
    foreach member [dict get $flops $domain] {
        lassign $member inst x y
        set band [expr {min($bands - 1, int(($y - [$die yMin]) / $band_height))}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst $domain]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lrange $item 2 3]
    }
}

# Cut the order into chains of equal length
set total [llength $order]
set chains {}
set start 0
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set length [expr {$total / $scan_chain_count + ($i < $total % $scan_chain_count)}]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # Keep a synchronizer's first stage off the end of a chain
    if {[regexp $sync_first_stage [[lindex $chain end 0] getName]]} {
        set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
    }
    lappend chains $chain
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Stitch: scan_in, flops and lockup latches, scan_out
set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $port_buffer]
set report [open $out/scan_chains.txt w]
puts $report "# chain position instance clock"
set lockups 0
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set chain [lindex $chains $i]
    set scan_in [$block findBTerm "scan_in\[$i\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$i\]"]
        $scan_in connect $previous_net
    }
    set previous_domain ""
    set previous_inst ""
    set position 0
    foreach element $chain {
        lassign $element inst domain
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            # Hold the shifted bit half a cycle across the change of clock tree
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${i}_$position"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block "scan_lockup_${i}_${position}_q"]
            [$latch findITerm Q] connect $previous_net
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            puts $report "$i - [$latch getName] $previous_domain-$domain"
            incr lockups
        }
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous_net
        puts $report "$i $position [$inst getName] $domain"
        set previous_net [output_net $inst QN]
        set previous_domain $domain
        set previous_inst $inst
        incr position
    }

    # Drive scan_out from the chain through a buffer, in place of the tie
    set scan_out [$block findBTerm "scan_out\[$i\]"]
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set driven [output_net $driver [[$iterm getMTerm] getName]]
            $iterm disconnect
            if {[llength [$driven getITerms]] == 0 && [llength [$driven getBTerms]] == 0} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $driven
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$i"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan_stitch: chain $i, [llength $chain] flops"
}
close $report

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# Check lengths and write the checkpoint
set lengths [lmap chain $chains {llength $chain}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: $scan_chain_count chains of $shortest to $longest flops, $lockups lockup latches"
if {$longest > 1.01 * $shortest} {
    error "scan_stitch: chain lengths differ by more than 1%"
}
global_connect
write_db $out/scan_stitch.odb
