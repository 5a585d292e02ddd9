# Routed parasitics
# The technology LEF gives the cuts no resistance; set the values that sign-off's extraction reads, so that the
# ECO stage times the same wires. ASAP7 has one extraction rule set for every corner.
set extract_rules $platform_dir/rcx_patterns.rules
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc extract_routed {spef} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::extract_rules
    write_spef $spef
    read_spef $spef
}
