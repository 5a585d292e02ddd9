# scan_en to the SE pins in capture mode
# One corner loaded (ECO_CORNER). SE_DB names the database: a routed one is extracted, an unrouted one is
# timed on placement estimates with clock wires on M5, as the tree stages time it.
source flow/scripts/load_corner.tcl
source flow/scripts/extract.tcl
read_db $::env(SE_DB)
source $platform_dir/setRC.tcl

# Parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_routed $::env(SE_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Capture constraints
set ::clock_tree_built 1
read_sdc flow/constraints/capture.sdc
set_propagated_clock [all_clocks]

set se_pins [get_pins -quiet -of_objects [get_cells -quiet *] -filter "name == SE"]
puts "scan_en_timing: [llength $se_pins] SE pins, [expr {$routed ? "extracted" : "placement estimates"}], $::env(ECO_CORNER)"

# Worst setup and hold at the SE pins, whose only fan-in is scan_en
foreach {kind delay} {setup max hold min} {
    set worst 1e30
    set failing 0
    set timed 0
    foreach pin $se_pins {
        set slack [get_property $pin slack_$delay]
        if {$slack eq "" || abs($slack) > 1e20} continue
        incr timed
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} { incr failing }
    }
    if {$timed == 0} {
        error "scan_en_timing: no SE pin has a $kind check"
    }
    puts [format "scan_en_timing: %s at %d of %d SE pins, worst slack %.1f ps, %d below 0" $kind $timed \
        [llength $se_pins] $worst $failing]
    report_checks -from [get_ports scan_en] -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
