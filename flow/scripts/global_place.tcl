# Global placement
source flow/scripts/load.tcl
read_db $out/scan_swap.odb
source flow/scripts/constraints.tcl

# Spread the cells, then place pins next to their logic
global_placement -skip_io -density $place_density
source flow/scripts/pin_sides.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Place again with the pins fixed
# Timing weights are off by default, because the placer's rebuffering covered
# about 1,300 pins a minute on this netlist. With them, scan_en is left out of
# the rebuffering and no repair is kept, since stitching redoes both.
if {$place_timing_driven} {
    set_dont_touch [get_nets scan_en]
    global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
    unset_dont_touch [get_nets scan_en]
} else {
    global_placement -incremental -density $place_density
}
estimate_parasitics -placement

# Stop on any endpoint without a constraint
check_setup -unconstrained_endpoints -verbose > $reports/global_place_unconstrained.txt
set file [open $reports/global_place_unconstrained.txt]
set unconstrained [string trim [read $file]]
close $file
if {$unconstrained ne ""} {
    error "global_place: unconstrained endpoints, see $reports/global_place_unconstrained.txt"
}

# Report timing and write the checkpoint
report_worst_slack -max
report_tns
report_design_area
write_db $out/global_place.odb
