# Scan flop swap
source flow/scripts/load.tcl
read_db $out/pdn.odb
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set scan_enable [[$block findBTerm scan_en] getNet]

proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[regexp $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Replace each plain flop by a scan flop of the same name
# ASAP7's scan_replace crashes on these masters, so the swap is done in odb.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flop_cell} continue
    set name [$inst getName]
    if {[excluded $name]} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # Loop the scan input to the flop's own output until stitching, so that
    # no input floats and each output already carries one scan load.
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_QN"]
        [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SI] connect $output
    incr swapped
}
puts "scan_swap: $swapped flops replaced by $scan_flop_cell, [llength $kept] kept"
foreach name [lsort $kept] {
    puts "scan_swap: kept $name"
}

# Open the inferred clock gates with scan enable
# Synthesis ties their SE pins low, so shift would stop at a closed gate.
set reconnected 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && $net eq $scan_enable} continue
    set driver ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] getMaster] getName]
            }
        }
    }
    if {$net ne "NULL" && ![string match TIELO* $driver]} {
        error "scan_swap: [$inst getName]/SE is driven by '$driver', not by a tie cell"
    }
    if {$net ne "NULL"} {
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr reconnected
}
puts "scan_swap: $reconnected clock gates opened by scan_en"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# Connect supplies of the new cells
global_connect
write_db $out/scan_swap.odb
