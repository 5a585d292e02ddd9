# Single-step routing against the router's own loop
# Routes one global-routed database (CHECK_ODB) either with one detailed_route call (CHECK_MODE=router) or with
# route_in_steps at the strategy table's own worker sizes (CHECK_MODE=steps), and writes the result as DEF
# (CHECK_DEF). The two DEFs are equal when the table in flow/scripts/route_steps.tcl is the router's and the
# design converges before the router would widen a repair iteration's workers. CHECK_TABLE names a Tcl file
# sourced after route_steps.tcl, for a bad input that changes the table.
foreach name {CHECK_ODB CHECK_MODE CHECK_DEF} {
    if {![info exists ::env($name)]} {
        error "route_steps_check: $name is not set"
    }
}
read_db $::env(CHECK_ODB)
set_thread_count 4
switch -- $::env(CHECK_MODE) {
    router {
        detailed_route -verbose 1
    }
    steps {
        source flow/scripts/route_steps.tcl
        if {[info exists ::env(CHECK_TABLE)] && $::env(CHECK_TABLE) ne ""} {
            source $::env(CHECK_TABLE)
        }
        # The table's own sizes: no iteration is narrowed
        set route_wide_size 7
        route_in_steps {-verbose 1} 0 ""
    }
    default {
        error "route_steps_check: CHECK_MODE must be router or steps"
    }
}
puts "route_steps_check: $::env(CHECK_MODE): [drt::detailed_route_num_drvs] violations"
write_def $::env(CHECK_DEF)
