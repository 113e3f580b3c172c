# ==============================================================================
# endpoint_report.tcl  Worst setup path into chosen registers at the slow corner
# ==============================================================================
# Reads a routed database with a sign-off extraction (SPEF) for the slow corner
# and the functional constraints, and reports, for each register name pattern
# in ENDPOINTS, the worst setup path into the D pins of its registers. It
# fails when a pattern matches no D pin.

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_FILE)

foreach pattern $::env(ENDPOINTS) {
    set pins [get_pins -quiet -hierarchical "$pattern/D"]
    if {![llength $pins]} {
        error "no register D pin matches $pattern"
    }
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    puts [format "ENDPOINTS %s: %d D pins, worst setup slack %.3f ns at %s" \
        $pattern [llength $pins] [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
    report_checks -path_delay max -to $pins -format full -digits 3
}
puts [format "Design worst setup slack: %.3f ns" [expr {[sta::worst_slack -max] * 1e9}]]
