# Floorplan
source flow/scripts/load.tcl
read_verilog $out/synth.v
link_design mimas_wdf
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc size {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

proc utilization {} {
    global flop_cell scan_flop_cell
    set block [ord::get_db_block]
    set scan_area [area [[ord::get_db] findMaster $scan_flop_cell]]
    set used 0.0

    # Count every flop as the scan flop that will replace it
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $flop_cell} {
            set used [expr {$used + $scan_area}]
        } else {
            set used [expr {$used + [area $master]}]
        }
    }
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    return [expr {$used / ([$core dx] * [$core dy] / double($dbu * $dbu))}]
}

proc put_macro {name x y orient} {
    set x [expr {round($x / 0.054) * 0.054}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts [format "floorplan: %-34s %-3s at %8.3f %8.3f" $name $orient $x $y]
}

# Sum cell and macro area, counting every flop as its scan twin
set scan_area [area [$db findMaster $scan_flop_cell]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
    } elseif {[$master getName] eq $flop_cell} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + [area $master]}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2, core %.1f um2 at %.0f%%" \
    $cell_area $macro_area $core_target [expr {100 * $core_utilization}]]

# Find the macros by master and bank
lassign [size fakeram_256x128] data_width data_height
lassign [size fakeram7_256x32] check_width check_height
lassign [size fakeram_256x64] tag_width tag_height
set banks {}
set context_ram ""
set tag_map ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            if {[regexp {^u_bank(\d)\.(u_data0|u_data1)\.} $name -> bank role]} {
                dict set banks $bank $role $name
            } else {
                set context_ram $name
            }
        }
        fakeram7_256x32 {
            if {[regexp {^u_bank(\d)\.} $name -> bank]} {
                dict set banks $bank u_check $name
            }
        }
        fakeram_256x64 {
            set tag_map $name
        }
    }
}
if {[dict size $banks] != 4 || $context_ram eq "" || $tag_map eq ""} {
    error "floorplan: expected four banks, a context RAM and a tag map, found banks [dict keys $banks], context '$context_ram', tag map '$tag_map'"
}
set bank_width [expr {2.0 * $data_width + $bank_channel + $macro_pin_gap + $check_width}]

# Build the floorplan, growing the core until taps fit in the target too
set m $core_margin
set a $aspect_ratio
for {set attempt 0} {1} {incr attempt} {

    # Solve for a die of the set aspect ratio around the core
    set b [expr {-2.0 * $m * ($a + 1.0)}]
    set c [expr {4.0 * $m * $m - $core_target}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

    # Snap the core to rows and to the M4 track pitch, so macros sit on both
    set core_height [expr {ceil(($die_height - 2.0 * $m) / 2.16) * 2.16}]
    set die_height [expr {$core_height + 2.0 * $m}]
    set core_width [expr {ceil(($a * $die_height - 2.0 * $m) / 0.216) * 0.216}]
    set die_width [expr {$core_width + 2.0 * $m}]
    puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
    initialize_floorplan -site $site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
    source $platform_dir/openRoad/make_tracks.tcl
    set core_left $m
    set core_bottom $m
    set core_right [expr {$m + $core_width}]
    set core_top [expr {$m + $core_height}]
    set keepout [expr {ceil($keepout_fraction * $die_width / 0.27) * 0.27}]

    # Context RAM and tag map face each other across the scheduler channel
    set x [expr {$core_left + $west_strip}]
    put_macro $context_ram $x $core_bottom MY
    set x [expr {$x + $data_width + $bank_channel}]
    put_macro $tag_map $x $core_bottom R0
    set x [expr {$x + $tag_width + $group_gap}]

    # Banks 0 and 1 in the south row, data macros facing across the bank channel
    foreach bank {0 1} {
        put_macro [dict get $banks $bank u_data0] $x $core_bottom MY
        put_macro [dict get $banks $bank u_data1] [expr {$x + $data_width + $bank_channel}] $core_bottom R0
        put_macro [dict get $banks $bank u_check] [expr {$x + 2 * $data_width + $bank_channel + $macro_pin_gap}] $core_bottom R0
        set x [expr {$x + $bank_width + $group_gap}]
    }
    set south_end [expr {$x - $group_gap}]

    # Banks 2 and 3 in the north row, west of the keep-out
    set north_y [expr {$core_top - $data_height}]
    set x [expr {$core_left + $west_strip}]
    foreach bank {2 3} {
        put_macro [dict get $banks $bank u_data0] $x $north_y MY
        put_macro [dict get $banks $bank u_data1] [expr {$x + $data_width + $bank_channel}] $north_y R0
        put_macro [dict get $banks $bank u_check] [expr {$x + 2 * $data_width + $bank_channel + $macro_pin_gap}] $north_y R0
        set x [expr {$x + $bank_width + $group_gap}]
    }
    set north_end [expr {$x - $group_gap}]
    set band [expr {$north_y - $core_bottom - $data_height}]
    if {$south_end > $core_right - 10.0 || $north_end > $die_width - $keepout - 2.0 || $band < 10.0} {
        error [format "floorplan: macros do not fit (south row ends at %.1f of %.1f, north row at %.1f against the keep-out at %.1f, band %.1f um)" \
            $south_end $core_right $north_end [expr {$die_width - $keepout}] $band]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus FIRM
        }
    }

    # Keep-out: hard placement blockage, routing blockages on M1 to M4, no rows
    set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]
    create_blockage -region $keepout_box
    lassign [lmap v $keepout_box {expr {round($v * $dbu)}}] kx1 ky1 kx2 ky2
    foreach layer {M1 M2 M3 M4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kx1 $ky1 $kx2 $ky2
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] < $ky1 || [$box xMax] <= $kx1} continue
        set row_site [$row getSite]
        set sites [expr {($kx1 - [$box xMin]) / [$row_site getWidth]}]
        set origin [$row getOrigin]
        set row_name [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $row_name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
    }
    puts [format "floorplan: keep-out %.3f um square from %.3f %.3f" $keepout [lindex $keepout_box 0] [lindex $keepout_box 1]]

    # Cut rows under the macros and place well taps
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
    set used [utilization]
    puts [format "floorplan: utilization %.2f%% with taps" [expr {100 * $used}]]
    if {$used <= $core_utilization} break
    if {$attempt == 3} {
        error "floorplan: utilization stays above [expr {100 * $core_utilization}]%"
    }

    # Grow the core by the taps' share and start again
    set core_target [expr {$core_target * $used / $core_utilization * 1.001}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_cell} {
            odb::dbInst_destroy $inst
        } elseif {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
}

# Place pins by side
source flow/scripts/pin_sides.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Report and write the checkpoint
report_design_area
write_db $out/floorplan.odb
