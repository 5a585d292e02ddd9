# Abstract and netlists
source flow/settings.tcl
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set_thread_count $::env(VIEWS_THREADS)
suppress_message STA 1212

# Read the kit and the final database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "views: the die does not start at the origin"
}
set die_box [list 0 0 [$die xMax] [$die yMax]]

# Write the netlists with and without supply pins
write_verilog $views/mimas_wdf.v
write_verilog -include_pwr_gnd $views/mimas_wdf_pg.v
puts "views: netlists written"

# Find the keep-out from its routing blockages
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend keepout [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout_layers {M1 M2 M3 M4}
if {[lsort [dict keys $keepout]] ne $keepout_layers} {
    error "views: routing blockages on [lsort [dict keys $keepout]], not on $keepout_layers alone"
}
set keepout_box [lindex [dict get $keepout M1] 0]
foreach layer $keepout_layers {
    if {[dict get $keepout $layer] ne [list $keepout_box]} {
        error "views: the blockage on $layer is not the one box on M1"
    }
}
puts "views: keep-out [lmap value $keepout_box {expr {$value / double($dbu)}}] um"

# Boxes of the first box that lie outside the second
proc subtract {box hole} {
    lassign $box x1 y1 x2 y2
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
        return [list $box]
    }
    set pieces {}
    if {$hy1 > $y1} {
        lappend pieces [list $x1 $y1 $x2 $hy1]
    }
    if {$hy2 < $y2} {
        lappend pieces [list $x1 $hy2 $x2 $y2]
    }
    set low [expr {max($y1, $hy1)}]
    set high [expr {min($y2, $hy2)}]
    if {$hx1 > $x1} {
        lappend pieces [list $x1 $low $hx1 $high]
    }
    if {$hx2 < $x2} {
        lappend pieces [list $hx2 $low $x2 $high]
    }
    return $pieces
}

# Collect the M9 straps of each supply net
set straps {}
foreach net {VDD VSS} {
    dict set straps $net {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Read the bump points
set file [open $::env(VIEWS_BUMPS)]
set text [read $file]
close $file
set points {}
foreach net {VDD VSS} {
    if {![regexp [format {sources\.%s = (\[[^\n]*\])} $net] $text -> list]} {
        error "views: no $net sources in $::env(VIEWS_BUMPS)"
    }
    dict set points $net [regexp -all -inline {\["M9", *([0-9.]+), *([0-9.]+)\]} $list]
}

# Cut a pin of the bump's height from each strap under a bump
# Every feed point lies on a strap of its net, and the points of one bump stand within its pad.
set pins {}
set remains {}
foreach net {VDD VSS} {
    set spans {}
    foreach {match x y} [dict get $points $net] {
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set found -1
        set index 0
        foreach strap [dict get $straps $net] {
            lassign $strap x1 y1 x2 y2
            if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
                set found $index
                break
            }
            incr index
        }
        if {$found < 0} {
            error "views: $net feed point ($x, $y) lies on no M9 strap of $net"
        }
        dict lappend spans $found $py
    }
    set half [expr {round($bump_size * $dbu / 2.0)}]
    set index 0
    dict set pins $net {}
    foreach strap [dict get $straps $net] {
        lassign $strap x1 y1 x2 y2
        set cuts {}
        if {[dict exists $spans $index]} {
            set group {}
            foreach py [concat [lsort -integer [dict get $spans $index]] end] {
                if {[llength $group] && ($py eq "end" || $py - [lindex $group end] > 2 * $half)} {
                    set centre [expr {([lindex $group 0] + [lindex $group end]) / 2}]
                    set low [expr {max($y1, $centre - $half)}]
                    set high [expr {min($y2, $centre + $half)}]
                    dict lappend pins $net [list $x1 $low $x2 $high]
                    lappend cuts [list $x1 $low $x2 $high]
                    set group {}
                }
                lappend group $py
            }
        }
        set pieces [list $strap]
        foreach cut $cuts {
            set next {}
            foreach piece $pieces {
                lappend next {*}[subtract $piece $cut]
            }
            set pieces $next
        }
        lappend remains {*}$pieces
        incr index
    }
    puts "views: $net [llength [dict get $pins $net]] M9 pins on [llength [dict get $straps $net]] straps"
}

# Write the abstract and replace its supply pins and obstructions
set raw $work/abstract.lef
write_abstract_lef -bloat_occupied_layers $raw
proc rect {box} {
    global dbu
    return [format "        RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / double($dbu)}}]]
}
set input [open $raw]
set output [open $views/mimas_wdf.lef w]
set skip 0
while {[gets $input line] >= 0} {
    if {[regexp {^  PIN (VDD|VSS)$} $line]} {
        set skip 1
    } elseif {$skip && [regexp {^  END (VDD|VSS)$} $line]} {
        set skip 0
        continue
    }
    if {$line eq "  OBS"} break
    if {!$skip} {
        puts $output $line
    }
}
close $input
foreach {net use} {VDD POWER VSS GROUND} {
    puts $output "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;"
    foreach box [dict get $pins $net] {
        puts $output [rect $box]
    }
    puts $output "    END\n  END $net"
}
puts $output "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    puts $output "    LAYER $layer ;"
    foreach box [expr {$layer in $keepout_layers ? [subtract $die_box $keepout_box] : [list $die_box]}] {
        puts $output [rect $box]
    }
}
puts $output "    LAYER M9 ;"
foreach box $remains {
    puts $output [rect $box]
}
puts $output "  END\nEND mimas_wdf\n\nEND LIBRARY"
close $output
puts "views: abstract written"
