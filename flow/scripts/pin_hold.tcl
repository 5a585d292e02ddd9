# Hold path into one pin, read as the touch-up ECO's find session reads it: one corner loaded (ECO_CORNER),
# the routed wires extracted, a sign-off mode's constraints (PIN_MODE). PIN_DB names the database and
# PIN_MASTERS an optional list of threshold-voltage masters to apply first (as touchup_find.tcl does with
# vt_tt.masters). Writes no database, since extraction drops the router's patch shapes.
source flow/scripts/load_corner.tcl
source flow/scripts/extract.tcl
source flow/scripts/vt_apply.tcl
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set pin [get_pins -quiet [string map {[ \\[ ] \\]} $::env(PIN)]]
if {$pin eq ""} {
    error "pin_hold: no pin $::env(PIN)"
}
if {[info exists ::env(PIN_MASTERS)] && $::env(PIN_MASTERS) ne ""} {
    vt_apply $block $::env(PIN_MASTERS)
}
source $platform_dir/setRC.tcl
extract_routed $::env(PIN_SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/$::env(PIN_MODE).sdc
set_propagated_clock [all_clocks]
report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap fanout} -digits 4
