# Pin sides
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set keepout [expr {ceil($keepout_fraction * $die_width / 0.27) * 0.27}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# Response data enters from the West
set_io_pin_constraint -pin_names [port_names {rsp_*}] -region left:*

# Commands and descriptors face the scheduler in the southwest
set south_end [format %.3f [expr {0.6 * $die_width}]]
set_io_pin_constraint -pin_names [port_names {cmd_* desc_* clk rst_n}] -region bottom:0-$south_end

# Drain and completions leave East, below the keep-out
set east_end [format %.3f [expr {$die_height - $keepout - 2.0}]]
set_io_pin_constraint -pin_names [port_names {drain_* cpl_*}] -region right:0-$east_end

# Ring, TAP and scan pins stay North, west of the keep-out
set north_end [format %.3f [expr {$die_width - $keepout - 2.0}]]
set_io_pin_constraint -pin_names [port_names {ring_* tck tms tdi tdo trst_n scan_* test_mode}] \
    -region top:0-$north_end
