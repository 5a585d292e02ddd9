# Power grid
source flow/scripts/load.tcl
read_db $out/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the bump array on the die
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

# Rails, M5 straps and the M8 and M9 mesh
# An M5 VDD strap stands a quarter pitch from its VSS strap, so that the pairs added over the north
# bank row fall halfway between and halve the pitch of both nets there. The M9 pitch divides the bump
# pitch, and the offset puts the first bump column halfway between a VDD and a VSS strap, so every
# bump has straps of both nets under it at the same distances.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set m9_offset [expr {fmod($x0 - $m9_pitch / 4.0 - $core_x, $m9_pitch)}]
set m9_offset [expr {round($m9_offset * $dbu) / double($dbu)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
    -spacing [expr {$m5_pitch / 4.0 - $m5_width}] -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_pitch \
    -spacing [expr {$m8_pitch / 2.0 - $mesh_width}] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2.0 - $mesh_width}] -offset $m9_offset

# Find the span of the north bank row
set north_west ""
set north_east ""
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} continue
    set west [expr {[$box xMin] / double($dbu)}]
    set east [expr {[$box xMax] / double($dbu)}]
    if {$north_west eq "" || $west < $north_west} {
        set north_west $west
    }
    if {$north_east eq "" || $east > $north_east} {
        set north_east $east
    }
}
if {$north_west eq ""} {
    error "pdn: no macro lies in the north half of the core"
}

# Add M5 pairs over the north bank row
# Its bank channels and the band south of it hold the densest logic. East of the row, M5 carries the
# clock trunk and the busiest signal routing, so the straps keep the base pitch there.
set band_offset [expr {2.0 + $m5_pitch / 2.0}]
set band_offset [expr {$band_offset + ceil(($north_west - $core_x - $band_offset) / $m5_pitch) * $m5_pitch}]
set band_pairs [expr {int(($north_east - $core_x - $band_offset) / $m5_pitch) + 1}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
    -spacing [expr {$m5_pitch / 4.0 - $m5_width}] -offset $band_offset -number_of_straps $band_pairs
puts [format "pdn: %d more M5 pairs from %.3f to %.3f um" $band_pairs $north_west $north_east]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Widen the cut pitch on stacks through V6 and V8, which the kit's deck
# rejects at pdngen's default via arrays, and keep the M5 to M8 stacks
# within M6's width limit.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the macros' M4 supply pins on M5 and stack up to the M8 mesh
# No M6 straps over the macros: they stand in the way of the M5 to M8 stacks.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $macro_m5_pitch \
    -spacing [expr {$macro_m5_pitch / 2.0 - $m5_width}] -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_rows

pdngen

# The rail pieces of a net beside the macros whose ends lie farther than reach from a via of the net, as
# lists of end x, the direction into the piece (1 from a west end, -1 from an east end) and rail y
proc loose_rail_ends {net macro_boxes reach} {
    set rails {}
    set vias [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
                dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
            } elseif {[[$box getTechLayer] getName] eq "M2"} {
                lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    set ends {}
    foreach rail $rails {
        lassign $rail west east y
        set fed {}
        if {[dict exists $vias $y]} {
            foreach x [dict get $vias $y] {
                if {$x >= $west && $x <= $east} { lappend fed $x }
            }
        }
        set fed [lsort -integer $fed]
        foreach {x side gap} [list $west 1 [expr {[llength $fed] ? [lindex $fed 0] - $west : $east - $west}] \
                $east -1 [expr {[llength $fed] ? $east - [lindex $fed end] : $east - $west}]] {
            if {$gap <= $reach} continue
            foreach box $macro_boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    lappend ends [list $x $side $y]
                    break
                }
            }
        }
    }
    return $ends
}

# Strap the rail ends beside the macros
# Rows stop at the 1 um macro halo and the core grid at its 0.5 um clearance, so a core strap can stand between
# the two and reach no rail, and the rails beside the macro are fed from the next strap, up to 10 um away. Such
# a 9.9 um VDD rail end east of u_bank3.u_check.u_ram held sign-off's worst drop, 8.4 of its 15.1 mV along the
# rail. A short strap of the net over the rows' first sites, with the core straps' vias, feeds those ends.
set macro_boxes {}
set margin [expr {round(($macro_halo + 0.2) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set reach [expr {round($m5_pitch / 4.0 * $dbu)}]
set end_offset {VDD 0.08 VSS 0.40}
set m5_layer [[ord::get_db_tech] findLayer M5]
set half_width [expr {round($m5_width / 2.0 * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]

    # Take the vias of a core strap as the pattern
    set core_x {}
    set m8_straps {}
    foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M5" && [$box getDY] > 100 * $dbu} {
            lappend core_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {$layer eq "M8"} {
            lappend m8_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set pattern [dict create]
    foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
        if {[lsearch -exact $core_x [expr {([$box xMin] + [$box xMax]) / 2}]] < 0} continue
        set via [$box getBlockVia]
        set bottom [[$via getBottomLayer] getName]
        if {![dict exists $pattern $bottom]} { dict set pattern $bottom $via }
    }
    foreach bottom {M2 M3 M4 M5 M6 M7} {
        if {![dict exists $pattern $bottom]} { error "pdn: no $net_name via from $bottom on a core strap" }
    }

    # Collect the M5 shapes of both nets, which a new strap must clear
    # The clearance is 0.2 um, well over the deck's 0.072 um for wide M5, so that the new strap's via pads
    # on M3 and M4 stay as far from their neighbours as the core straps' pads do.
    set other_m5 {}
    foreach other_net {VDD VSS} {
        foreach swire_other [[$block findNet $other_net] getSWires] {
            foreach box [$swire_other getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                    lappend other_m5 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # Group the loose ends by rail end, in runs of neighbouring rails
    set end_columns [dict create]
    foreach end [loose_rail_ends $net $macro_boxes $reach] {
        lassign $end x side y
        dict lappend end_columns [list $x $side] $y
    }
    set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set clearance [expr {$half_width + round(0.2 * $dbu)}]
    set step [expr {round(0.32 * $dbu)}]
    dict for {column ys} $end_columns {
        lassign $column end side
        set runs {}
        set run {}
        foreach y [lsort -integer -unique $ys] {
            if {[llength $run] && $y - [lindex $run end] > $rail_pitch} {
                lappend runs $run
                set run {}
            }
            lappend run $y
        }
        lappend runs $run
        foreach run $runs {
            # Step into the rows until the strap clears the other net's straps
            set bottom [lindex $run 0]
            set top [lindex $run end]
            set x [expr {$end + $side * round([dict get $end_offset $net_name] * $dbu)}]
            set blocked 1
            while {$blocked} {
                set blocked 0
                foreach shape $other_m5 {
                    lassign $shape west south east north
                    if {$east > $x - $clearance && $west < $x + $clearance && \
                            $north > $bottom - round($m8_pitch * $dbu) && $south < $top + round($m8_pitch * $dbu)} {
                        set blocked 1
                        set x [expr {$x + $side * $step}]
                        break
                    }
                }
                if {abs($x - $end) > $reach} {
                    error [format "pdn: no room for a %s strap at the rail ends at x %.3f um" $net_name \
                        [expr {$end / double($dbu)}]]
                }
            }

            # Reach the nearest M8 strap of the net past each end of the run
            foreach strap $m8_straps {
                lassign $strap west south east north
                if {$x < $west || $x > $east} continue
                if {$north < $bottom && [lindex $run 0] - $south < round($m8_pitch * $dbu)} {
                    set bottom [expr {min($bottom, $south)}]
                }
                if {$south > $top && $north - [lindex $run end] < round($m8_pitch * $dbu)} {
                    set top [expr {max($top, $north)}]
                }
            }
            odb::dbSBox_create $swire $m5_layer [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] $top STRIPE
            foreach y $run {
                foreach layer {M2 M3 M4} { odb::dbSBox_create $swire [dict get $pattern $layer] $x $y STRIPE }
            }
            set stacks 0
            foreach strap $m8_straps {
                lassign $strap west south east north
                if {$x < $west || $x > $east || $south < $bottom || $north > $top} continue
                foreach layer {M5 M6 M7} {
                    odb::dbSBox_create $swire [dict get $pattern $layer] $x [expr {($south + $north) / 2}] STRIPE
                }
                incr stacks
            }
            if {$stacks == 0} {
                error [format "pdn: %s rail ends at x %.3f um reach no M8 strap" $net_name [expr {$x / double($dbu)}]]
            }
            puts [format "pdn: %s strap at x %.3f um over %d rail ends, %d stacks to M8" $net_name \
                [expr {$x / double($dbu)}] [llength $run] $stacks]
        }
    }
    set left [llength [loose_rail_ends $net $macro_boxes $reach]]
    if {$left > 0} {
        error "pdn: $left $net_name rail ends beside macros still lie over $m5_pitch / 4 um from a via"
    }
}

# Check both nets
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Find the M9 straps of each net: centre and vertical extent
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
}

# Feed each bump at points on every strap of its own net that runs wholly under its pad
# The nets alternate along both axes. A bump whose nearest own strap is not a quarter of the M9 pitch
# from its centre has come off the grid, and its pad would feed the nets unevenly.
set sources {VDD {} VSS {}}
set reach [expr {($bump_size - $mesh_width) / 2.0}]
set expected [expr {$m9_pitch / 4.0}]
for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$x0 + $i * $bump_pitch}]
    for {set j 0} {$j < $rows} {incr j} {
        set y [expr {$y0 + $j * $bump_pitch}]
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set under {}
        set nearest ""
        foreach strap [dict get $straps $net] {
            lassign $strap centre bottom top
            set offset [expr {abs($centre - $x)}]
            if {$offset <= $reach && $bottom <= $y - $bump_size / 2.0 && $top >= $y + $bump_size / 2.0} {
                lappend under $centre
            }
            if {$nearest eq "" || $offset < $nearest} {
                set nearest $offset
            }
        }
        if {[llength $under] < 2 || abs($nearest - $expected) > 0.01} {
            error [format "pdn: %s bump at (%.3f, %.3f): own straps under the pad %d,\
                the nearest %.3f um from its centre" $net $x $y [llength $under] $nearest]
        }
        foreach centre [lsort -real $under] {
            foreach dy {-6.0 -3.0 0.0 3.0 6.0} {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre [expr {$y + $dy}]]
            }
        }
    }
}
puts [format "pdn: %d x %d bumps in a checkerboard, %d VDD and %d VSS points" $columns $rows \
    [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]

# Write the bump points for sign-off
set file [open $out/power_sources.toml w]
puts $file "# Bump sources, written by flow/scripts/pdn.tcl from the bump pitch and size; do not edit"
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $file

write_db $out/pdn.odb
