# ==============================================================================
# extract.tcl  Parasitics of a routed database, one SPEF per corner
# ==============================================================================

# Extraction rewrites the wires in the session's database, and the router
# then fails on them (DRT-1010), so it runs in a session of its own. Rules
# and cut resistances are those of the sign-off extraction.
read_db $::env(STAGE_IN)

foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules [dict create \
    slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
dict for {corner file} $rules {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $file
    write_spef [file rootname $::env(STAGE_IN)]_$corner.spef
}
