# Give a block's instances the masters that a list names (one "instance master" pair a line, as vt_swap.tcl
# writes them). The twins share outline, pins and obstructions, so the wires stay as they are.
proc vt_apply {block list_file} {
    set db [ord::get_db]
    set f [open $list_file]
    set lines [split [string trim [read $f]] \n]
    close $f
    set applied 0
    foreach line $lines {
        if {$line eq ""} continue
        # Names keep their backslashes (u_x.r\[1\]_reg), so a line is split by its blank, not read as a list
        if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
            error "vt_apply: unreadable line in $list_file: '$line'"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "vt_apply: no instance $name ($list_file)"
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "vt_apply: no master $master_name ($list_file)"
        }
        if {![$inst swapMaster $master]} {
            error "vt_apply: $name could not take $master_name"
        }
        incr applied
    }
    puts "vt_apply: $applied instances given the masters of $list_file"
    return $applied
}
