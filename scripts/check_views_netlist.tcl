# Netlist with supply pins
source flow/settings.tcl
set netlist $::env(CHECK_NETLIST)
set failures 0

proc result {ok item detail} {
    global failures
    puts "check-views: [expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} {
        incr failures
    }
}

# Link against the kit's abstracts, which carry every cell's supply pins
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $netlist
link_design mimas_wdf
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
result [expr {$instances > 0}] "netlist [file tail $netlist]" "$instances instances linked"

# Every supply pin of every instance is on VDD or VSS by its kind
set wrong {}
set tied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            incr tied
        }
    }
}
result [expr {[llength $wrong] == 0 && $tied >= 2 * $instances}] "supply connections" \
    "$tied supply pins on their net, [llength $wrong] not [lrange $wrong 0 2]"

puts "check-views: [expr {$failures ? "FAIL" : "PASS"}] supply netlist session, $failures failed"
exit [expr {$failures ? 1 : 0}]
