# Port registers against the mean clk arrival, and clock pin moves that bring late ones earlier
# Shared by the touch-up's sessions. Needs balance_ports.tcl (port_registers) and, for port_offsets, a timed
# design with one corner loaded and the propagated clocks of a sign-off mode.

# Offset of each port register's clock pin from the mean arrival of clk's registers, in ps, as port_skew.tcl
# and eco_ports.tcl read it; returns the mean and a dict of instance and offset
proc port_offsets {} {
    lassign [::clock_arrival::measure clk] name pins means
    if {[dict size $means] != 1} {
        error "port_moves: expected one corner, found [dict keys $means]"
    }
    set mean [lindex [dict values $means] 0]
    set latency {}
    dict for {pin corners} $pins {
        dict set latency [string map {\\ ""} [sta::get_full_name $pin]] [lindex [dict values $corners] 0]
    }
    set offsets {}
    dict for {inst port} [port_registers] {
        set pin [string map {\\ ""} $inst]/CLK
        if {![dict exists $latency $pin]} {
            error "port_moves: port register $inst has no clk latency"
        }
        dict set offsets $inst [expr {([dict get $latency $pin] - $mean) * 1e12}]
    }
    if {[dict size $offsets] == 0} {
        error "port_moves: no clk port register found"
    }
    return [list [expr {$mean * 1e12}] $offsets]
}

# Plan lines for the port registers later than limit ps: the clock gate that drives such a register (or the
# register itself, where it hangs on a leaf buffer) is joined to the net ahead of its leaf buffer, one tree level
# up, as balance_ports.tcl's advance_late_port_gates does. Line: clock INSTANCE PIN NET OFFSET_PS.
proc port_move_plan {offsets limit} {
    set block [ord::get_db_block]
    set moves [dict create]
    dict for {inst offset} $offsets {
        if {$offset <= $limit} continue
        set clock_pin [[$block findInst $inst] findITerm CLK]
        set net [$clock_pin getNet]
        set pin $clock_pin
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set pin [[$iterm getInst] findITerm CLK]
            }
        }
        set leaf [$pin getNet]
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} {
            puts [format "port_moves: %s, %.1f ps late, is behind %s, not a buffer; not moved" $inst $offset \
                [expr {$driver eq "" ? "no driver" : [$driver getName]}]]
            continue
        }
        set key "[[$pin getInst] getName] [[$pin getMTerm] getName]"
        if {![dict exists $moves $key] || [lindex [dict get $moves $key] 1] < $offset} {
            dict set moves $key [list [[[$driver findITerm A] getNet] getName] $offset]
        }
    }
    set lines {}
    dict for {key target} $moves {
        lassign $target net offset
        lappend lines [format "clock %s %s %.1f" $key $net $offset]
    }
    return $lines
}

# Make the moves of a plan's clock lines; other lines are left to their reader
proc port_moves_apply {block plan_file} {
    set f [open $plan_file]
    set lines [split [string trim [read $f]] \n]
    close $f
    set moved 0
    foreach line $lines {
        if {![string match "clock *" $line]} continue
        if {![regexp {^clock (\S+) (\S+) (\S+) (\S+)$} $line -> name mterm net_name offset]} {
            error "port_moves: unreadable line in $plan_file: '$line'"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "port_moves: no instance $name ($plan_file)"
        }
        set iterm [$inst findITerm $mterm]
        set net [$block findNet $net_name]
        if {$iterm eq "NULL" || $net eq "NULL"} {
            error "port_moves: no pin $name/$mterm or net $net_name ($plan_file)"
        }
        $iterm disconnect
        $iterm connect $net
        incr moved
    }
    puts "port_moves: $moved clock pins moved one tree level up ($plan_file)"
    return $moved
}
