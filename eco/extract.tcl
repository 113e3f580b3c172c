# ==============================================================================
# extract.tcl  Parasitics of a routed ECO round
# ==============================================================================

read_db $::env(ROUND_DB)

# The rules leave the cut resistances out.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

foreach {corner rules} $::env(ROUND_RULES) {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(ROUND_DIR)/$corner.spef
}
