# Port register balance
# Port budgets count from the mean clk arrival, and sign-off holds every register on a port path within 5% of
# the period of that mean. The tree builder leaves some port registers early on their leaves, so each early group
# gets a buffer of its own in front of its clock pins.

# Find the registers that a port reaches through logic
proc port_walk {net direction} {
    set seen {}
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL"} continue
                if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend pending $next
                }
            }
        }
    }
    return [dict keys $found]
}

proc port_registers {} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {![regexp $::port_balance_ports [$bterm getName]]} continue
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
        foreach name [port_walk $net $direction] {
            dict set registers $name [$bterm getName]
        }
    }
    return $registers
}

# Measure each port register of clk against the mean at the slow corner; registers earlier than limit are
# returned, those later than late_limit are kept for advance_late_port_gates
proc early_port_registers {limit late_limit} {
    lassign [::clock_arrival::measure clk] name pins means
    set mean [dict get $means slow]
    set latency {}
    dict for {pin corners} $pins {
        dict set latency [string map {\\ ""} [sta::get_full_name $pin]] [dict get $corners slow]
    }
    set early {}
    set late {}
    set worst 0.0
    set count 0
    dict for {inst port} [port_registers] {
        set pin [string map {\\ ""} $inst]/CLK
        if {![dict exists $latency $pin]} continue
        set offset [expr {([dict get $latency $pin] - $mean) * 1e12}]
        incr count
        set worst [expr {max($worst, abs($offset))}]
        if {$offset < -$limit} {
            dict set early $inst $offset
        }
        if {$offset > $late_limit} {
            dict set late $inst $offset
        }
    }
    puts [format "balance_ports: %d clk port registers, worst %.1f ps from the mean, %d more than %.0f ps early, %d more than %.0f ps late" \
        $count $worst [dict size $early] $limit [dict size $late] $late_limit]
    # Late registers cannot be delayed onto the mean; name them
    set ::late_port_registers $late
    dict for {inst offset} $late {
        puts [format "balance_ports: late by %.1f ps: %s on %s" $offset $inst \
            [[[[[ord::get_db_block] findInst $inst] findITerm CLK] getNet] getName]]
    }
    return $early
}

# Give each early group on a leaf a buffer
proc delay_port_registers {early buffer_cell} {
    set block [ord::get_db_block]
    set groups {}
    dict for {inst offset} $early {
        set iterm [[$block findInst $inst] findITerm CLK]
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    set index 0
    dict for {net iterms} $groups {
        set pins {}
        set x 0
        set y 0
        foreach iterm $iterms {
            lappend pins [get_pins [[$iterm getInst] getName]/CLK]
            lassign [$iterm getAvgXY] found px py
            incr x $px
            incr y $py
        }
        set count [llength $iterms]
        set location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
        insert_buffer -load_pins $pins -buffer_cell $buffer_cell -location $location \
            -buffer_name port_balance_$index -net_name port_balance_net_$index
        incr index
    }
    puts "balance_ports: $index buffers for [dict size $early] registers"
}

# Move the clock gates of late port registers one tree level up
# A gate that drives late port registers is taken off its leaf and joined to the net ahead of the leaf buffer,
# which brings its registers about one buffer delay earlier. A late port register that hangs on a leaf buffer
# itself is moved to that buffer's input net in the same way.
proc advance_late_port_gates {} {
    set block [ord::get_db_block]
    set pins {}
    dict for {inst offset} $::late_port_registers {
        set clock_pin [[$block findInst $inst] findITerm CLK]
        set net [$clock_pin getNet]
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate ne ""} {
            dict set pins [$gate getName]/CLK [$gate findITerm CLK]
        } else {
            dict set pins $inst/CLK $clock_pin
        }
    }
    set gates 0
    set registers 0
    dict for {name pin} $pins {
        set leaf [$pin getNet]
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} continue
        $pin disconnect
        $pin connect [[$driver findITerm A] getNet]
        if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
            incr gates
        } else {
            incr registers
        }
    }
    puts "balance_ports: $gates clock gates and $registers registers of late port registers moved one level up"
}
