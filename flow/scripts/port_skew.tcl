# Port registers of clk against the mean register arrival, read on a routed database as sign-off's clocks check
# reads them: one corner loaded (ECO_CORNER), the routed wires extracted, a sign-off mode's constraints
# (PORT_MODE), the mean of /opt/signoff/sdc.tcl. PORT_DB names the database and PORT_MASTERS an optional list of
# threshold-voltage masters to apply first. Every port register farther than PORT_SHOW ps from the mean is
# listed with its clock net, the net's driver, the driver's input net and the routed wire length of both nets;
# the latest one's capture clock path is printed in full. Writes no database.
source flow/scripts/load_corner.tcl
source flow/scripts/extract.tcl
source flow/scripts/vt_apply.tcl
read_db $::env(PORT_DB)
set block [ord::get_db_block]
if {[info exists ::env(PORT_MASTERS)] && $::env(PORT_MASTERS) ne ""} {
    vt_apply $block $::env(PORT_MASTERS)
}
source $platform_dir/setRC.tcl
extract_routed $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/$::env(PORT_MODE).sdc
set_propagated_clock [all_clocks]
source flow/scripts/balance_ports.tcl
set show [expr {[info exists ::env(PORT_SHOW)] ? $::env(PORT_SHOW) : 35.0}]

lassign [::clock_arrival::measure clk] name pins means
if {[dict size $means] != 1} {
    error "port_skew: expected one corner, found [dict keys $means]"
}
set mean [lindex [dict values $means] 0]
set latency {}
dict for {pin corners} $pins {
    dict set latency [string map {\\ ""} [sta::get_full_name $pin]] [lindex [dict values $corners] 0]
}

proc wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set length [$wire getLength]
    if {![string is double -strict $length]} {
        puts "port_skew: wire length of [$net getName] not readable ($length)"
        return -1.0
    }
    return [expr {$length / 1000.0}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set rows {}
set count 0
set missing 0
dict for {inst port} [port_registers] {
    set pin [string map {\\ ""} $inst]/CLK
    if {![dict exists $latency $pin]} {
        incr missing
        continue
    }
    incr count
    lappend rows [list [expr {([dict get $latency $pin] - $mean) * 1e12}] $inst $port]
}
if {$count == 0} {
    error "port_skew: no clk port register has a latency"
}
set rows [lsort -real -decreasing -index 0 $rows]
set late [lindex $rows 0 0]
set early [lindex $rows end 0]
puts [format "port_skew: %s %s %s: %d port registers (%d without a clk latency), mean %.1f ps, latest %+.1f ps, earliest %+.1f ps, worst %.2f ps" \
    [file tail $::env(PORT_DB)] $::env(PORT_MODE) $corner $count $missing [expr {$mean * 1e12}] $late $early \
    [expr {max($late, -$early)}]]
foreach limit {30 35 40 44.44} {
    set over 0
    foreach row $rows {
        if {abs([lindex $row 0]) > $limit} { incr over }
    }
    puts [format "port_skew: %d port registers farther than %s ps from the mean" $over $limit]
}
foreach row $rows {
    lassign $row offset inst port
    if {abs($offset) <= $show} continue
    set net [[[$block findInst $inst] findITerm CLK] getNet]
    set driver [driver_of $net]
    set upstream ""
    set up_um 0.0
    if {$driver ne ""} {
        set in [[$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getNet]
        if {$in ne "NULL"} {
            set upstream [$in getName]
            set up_um [wire_um $in]
        }
    }
    puts [format "port_skew: %+7.2f ps %s (%s) on %s (%d pins, %.1f um), driver %s %s, fed by %s (%.1f um)" \
        $offset [string map {\\ ""} $inst] $port [$net getName] [llength [$net getITerms]] [wire_um $net] \
        [expr {$driver eq "" ? "-" : [$driver getName]}] [expr {$driver eq "" ? "-" : [[$driver getMaster] getName]}] \
        $upstream $up_um]
}
set worst [string map {\\ ""} [lindex $rows 0 1]]
puts "port_skew: capture clock path of the latest port register, $worst"
report_checks -path_delay max -to [get_pins [string map {[ \\[ ] \\]} $worst]/D] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2
set earliest [string map {\\ ""} [lindex $rows end 1]]
puts "port_skew: capture clock path of the earliest port register, $earliest"
report_checks -path_delay max -to [get_pins [string map {[ \\[ ] \\]} $earliest]/D] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2
