# ==============================================================================
# final.tcl  Fill, final views, extraction and timing reports
# ==============================================================================

source flow/scripts/util.tcl
set ::clock_tree_built 1

set stem    [file rootname $::env(STAGE_OUT)]
set reports [file dirname [file dirname $::env(STAGE_OUT)]]/reports/final
file mkdir $reports

# Extraction rules and cut resistances, which the rules leave out
set rules {
    slow    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    fast    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
}
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------
# With VIEW_CORNER set, the session holds that corner alone and writes its
# Liberty view. With both corners loaded, the fast view would take the slow
# clock-to-output. The constraints carry no driving cell, which the model
# would otherwise count into every arc.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    define_corners $corner
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
    }
    read_db $::env(STAGE_IN)
    read_spef [file rootname $::env(STAGE_IN)]_$corner.spef
    read_constraints $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(STAGE_OUT)
    exit
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------
# With VIEW_MODE set, the session reads that mode's constraints (and the
# stepping's limits) on the final database and writes them out resolved, so
# that the hand-off SDC needs none of the project's Tcl.
if {[info exists ::env(VIEW_MODE)]} {
    load_views
    read_db $::env(STAGE_IN)
    read_constraints flow/sdc/numbat_tm_$::env(VIEW_MODE).sdc
    if {$::env(SDC_STEPPING_FILE) ne ""} {
        read_constraints $::env(SDC_STEPPING_FILE)
    }
    write_sdc -no_timestamp $::env(STAGE_OUT)
    exit
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# The constraints are the functional ones that sign-off reads, with the scan
# enable held at 0, since nothing is optimized here.
load_views
read_db $::env(STAGE_IN)
read_constraints $::env(SDC_FUNC_FILE)
if {$::env(SDC_STEPPING_FILE) ne ""} {
    read_constraints $::env(SDC_STEPPING_FILE)
}
set_layer_settings
set_propagated_clock [all_clocks]

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage $::env(STAGE_OUT)
write_def $stem.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $stem.v
write_abstract_lef -bloat_occupied_layers $stem.lef
write_sdc -no_timestamp $stem.sdc

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach {corner file} [subst $rules] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $file
    write_spef ${stem}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
puts "Parasitics: extracted with the kit's calibre-derived OpenRCX rules (max at slow, nom at typical, min at fast)"
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 3 > $reports/hold_$corner.rpt
}
report_clock_skew > $reports/skew.rpt
report_corners
report_corners $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
report_design_area > $reports/area.rpt
report_cell_usage
