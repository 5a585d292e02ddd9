# Hand-off views at one corner
source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set failures 0

proc result {ok item detail} {
    global failures
    puts "check-views: [expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} {
        incr failures
    }
}

proc finish {} {
    global failures
    puts "check-views: [expr {$failures ? "FAIL" : "PASS"}] $::env(CHECK_CORNER) session, $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

# Capture what a command prints, and count its warnings and errors
proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        append text "\nError: $message"
    }
    return $text
}

proc complaints {text} {
    return [regexp -all -inline -line {^(?:Warning|Error)[^\n]*} $text]
}

# Read the cell views of this corner
source flow/scripts/views_libs.tcl
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}

# Link the netlist
# Fill, decap and tap cells have no timing view and are linked as black boxes.
set netlist $::env(CHECK_NETLIST)
set text [captured {
    read_verilog $netlist
    link_design mimas_wdf
}]
set unexpected {}
foreach line [complaints $text] {
    if {![regexp {module (DECAP|FILLER|TAPCELL)\S* not found} $line]} {
        lappend unexpected $line
    }
}
set cells [llength [get_cells *]]
result [expr {[llength $unexpected] == 0 && $cells > 0}] "netlist [file tail $netlist]" \
    "$cells instances linked[expr {[llength $unexpected] ? ", [lindex $unexpected 0]" : ""}]"

# Read the parasitics and count the driven nets left without them
# Outputs that drive no net, such as the tree builder's dummy loads, have nothing to annotate.
set spef $::env(CHECK_SPEF)
set start [clock seconds]
set text [captured {
    read_spef $spef
    report_parasitic_annotation -report_unannotated
}]
set seconds [expr {[clock seconds] - $start}]
set unannotated {}
set unconnected 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [$pin net] ne "NULL"} {
        lappend unannotated $name
    } else {
        incr unconnected
    }
}
set counted [regexp {Found (\d+) unannotated drivers} $text]
result [expr {$counted && [llength [complaints $text]] == 0 && [llength $unannotated] == 0}] "parasitics [file tail $spef]" \
    "read in $seconds s, [llength $unannotated] connected drivers without parasitics [join [lrange $unannotated 0 2] { }],\
    $unconnected unconnected[expr {[llength [complaints $text]] ? ", [lindex [complaints $text] 0]" : ""}]"

# Read each mode's constraints on its own
if {[info exists ::env(CHECK_MODE_SDCS)]} {
    foreach file $::env(CHECK_MODE_SDCS) {
        set mode [lindex [split [file rootname [file tail $file]] _] end]
        set handle [open $file]
        set content [read $handle]
        close $handle
        set foreign [regexp -all -line {^\s*source\s|/opt/|::env} $content]
        set text [captured {
            read_sdc -mode $mode $file
        }]
        result [expr {[llength [complaints $text]] == 0 && $foreign == 0}] "constraints [file tail $file]" \
            "[llength [split $content \n]] lines, $foreign sourced files or tool paths[expr {[llength [complaints $text]] ? ", [lindex [complaints $text] 0]" : ""}]"
    }
}

if {![info exists ::env(CHECK_LIB)]} {
    finish
}

# Load the timing model and hold its pins to the netlist's ports
set lib $::env(CHECK_LIB)
set text [captured {
    read_liberty $lib
}]
set model [get_lib_cells -quiet */mimas_wdf]
set pins {}
if {[llength $model] == 1} {
    set iterator [$model liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        if {![$port has_members]} {
            lappend pins [$port name]
            continue
        }
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend pins [[$members next] name]
        }
        $members finish
    }
    $iterator finish
}
# The model also lists the block's supply ports, which the netlist without supply pins lacks.
set ports [lmap port [get_ports *] {get_full_name $port}]
set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
set extra [lmap pin $pins {expr {$pin in $ports || $pin in {VDD VSS} ? [continue] : $pin}}]
result [expr {[llength $model] == 1 && [llength $missing] == 0 && [llength $extra] == 0 && [llength [complaints $text]] == 0}] \
    "model [file tail $lib]" "[llength $pins] pins for [llength $ports] ports, missing [llength $missing] [join [lrange $missing 0 2] { }],\
    extra [llength $extra] [join [lrange $extra 0 2] { }]"

# Read the constraints that the model was written with
set text [captured {
    read_sdc $::env(CHECK_SDC)
}]
result [expr {[llength [complaints $text]] == 0}] "constraints [file tail $::env(CHECK_SDC)]" \
    "read[expr {[llength [complaints $text]] ? ", [lindex [complaints $text] 0]" : ""}]"

# Each clock's source port, by clock name
set clock_ports {}
foreach clock [all_clocks] {
    dict set clock_ports [get_name $clock] [get_full_name [lindex [$clock sources] 0]]
}

# Sample the ports: every single-bit port, and the first, middle and last bit of each bus, or all bits
set every [expr {[info exists ::env(CHECK_PORTS)] && $::env(CHECK_PORTS) eq "all"}]
set buses {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact [dict values $clock_ports] $name] >= 0} continue
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
    } else {
        dict set buses $name {}
    }
}
set sample {}
dict for {bus bits} $buses {
    if {![llength $bits]} {
        lappend sample $bus
        continue
    }
    set bits [lsort -integer $bits]
    if {$every} {
        foreach bit $bits {
            lappend sample "$bus\[$bit\]"
        }
        continue
    }
    foreach bit [lsort -unique [list [lindex $bits 0] [lindex $bits [expr {[llength $bits] / 2}]] [lindex $bits end]]] {
        lappend sample "$bus\[$bit\]"
    }
}
puts "check-views: $corner: [llength $sample] ports sampled of [llength [get_ports *]]"

# Flat port timing in the terms of write_timing_model
# An input's setup is the data delay from the port less the capture clock's delay, plus the check's
# margin, and its hold the reverse, each the largest over the endpoints it reaches. An output's
# delay is its arrival after the launching clock edge, the latest for setup and the earliest for hold.
# The model's arcs do not follow set_max_delay or set_min_delay, so an input with such a path is left
# out, and so is such a path to an output.
proc flat_ports {derate output} {
    global clock_ports sample
    set values {}
    set excepted {}
    foreach name $sample {
        set port [get_ports $name]
        set direction [get_property $port direction]
        set runs {}
        if {$direction eq "input"} {
            foreach rf {rise fall} {
                lappend runs setup $rf [list -${rf}_from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
                lappend runs hold $rf [list -${rf}_from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1]
            }
        } else {
            lappend runs late "" [list -to $port -path_delay max -group_path_count 100 -endpoint_path_count 20]
            lappend runs early "" [list -to $port -path_delay min -group_path_count 100 -endpoint_path_count 20]
        }
        set found {}
        foreach {kind rf arguments} $runs {
            foreach end [find_timing_paths {*}$arguments] {
                if {[$end is_path_delay]} {
                    if {$direction eq "input"} {
                        dict set excepted $name 1
                    }
                    continue
                }
                if {$kind in {setup hold}} {
                    set edge [$end target_clk_edge]
                    if {$edge eq "NULL"} continue
                    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                    set latency [$end target_clk_delay]
                    set sign [expr {$kind eq "setup" ? 1 : -1}]
                    set value [expr {$sign * ($data - $latency) + [$end margin]}]
                    set clock [get_name [$edge clock]]
                    set mark [$edge transition]
                    set larger 1
                } else {
                    set start [[$end path] start_path]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$start tag] -> clock mark]} continue
                    set launch [expr {$mark eq "^" ? "rise" : "fall"}]
                    set value [expr {[$end data_arrival_time] - [[sta::find_clock $clock] time $launch]}]
                    set rf [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
                    set larger [expr {$kind eq "late"}]
                }
                if {![dict exists $clock_ports $clock]} continue
                set key [list $kind $name $rf [dict get $clock_ports $clock] $mark]
                if {![dict exists $found $key] || ($larger && $value > [dict get $found $key]) ||
                    (!$larger && $value < [dict get $found $key])} {
                    dict set found $key $value
                }
            }
        }
        if {![dict exists $excepted $name]} {
            set values [dict merge $values $found]
        }
    }
    dict for {key value} $values {
        puts $output [format "%s %s %.4f" $derate [join $key " "] [expr {$value * 1e12}]]
    }
    return [list [dict size $values] [dict keys $excepted]]
}

# Time the ports with the constraints' derates, then without them as the model is written
set output [open $::env(CHECK_OUT) w]
set start [clock seconds]
lassign [flat_ports derated $output] count excepted
puts "check-views: $corner: flat port timing with derates, $count values in [expr {[clock seconds] - $start}] s"
puts "check-views: $corner: left out under exceptions: [join $excepted { }]"
unset_timing_derate
set start [clock seconds]
lassign [flat_ports plain $output] count excepted
puts "check-views: $corner: flat port timing without derates, $count values in [expr {[clock seconds] - $start}] s"
close $output
finish
