# Placed timing in one mode
source flow/scripts/load.tcl
read_db $out/placed.odb
set mode $::env(MODE)
read_sdc flow/constraints/$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Worst paths and totals
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/placed_${mode}_max.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_${mode}_min.txt
report_worst_slack -max -digits 1
report_tns -digits 1

# Worst slack between units, from each failing endpoint's worst path
proc unit {name} {
    if {[regexp {^(u_[^./]+)} $name -> unit]} {
        return $unit
    }
    return "top"
}
set summary $reports/placed_${mode}_paths.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
    -format summary > $summary
set worst {}
set count {}
set file [open $summary]
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+) \([^)]*\) +(\S+) \([^)]*\) +(-?[0-9.]+)$} $line -> from to slack]} continue
    set key "[unit $from] -> [unit $to]"
    dict incr count $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
    }
}
close $file
set file [open $reports/placed_${mode}_units.txt w]
puts $file [format "%-36s %10s %9s" "from -> to" "worst ps" endpoints]
set rows [lmap {key slack} $worst {list $slack $key}]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack key
    puts $file [format "%-36s %10.1f %9d" $key $slack [dict get $count $key]]
}
close $file
puts "report_timing: $mode paths by unit in $reports/placed_${mode}_units.txt"
