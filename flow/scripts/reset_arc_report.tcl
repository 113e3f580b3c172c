# ==============================================================================
# reset_arc_report.tcl  Clock-edge reset paths into the SRAM pins
# ==============================================================================
# The clock-edge reset (u_core_reset.stage3) clears registers whose outputs
# reach SRAM pins. Timing analysis does not trace a clear pin to the output
# by default, so these paths are otherwise unchecked. This report enables
# those arcs (CLEAR_ARCS=1, the default) and gives the worst hold and setup
# paths from the reset register into the SRAM input pins at one corner, on a
# routed database with that corner's sign-off extraction. It fails when no
# such path is found, as with CLEAR_ARCS=0.

set corner $::env(CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_FILE)
set sta_preset_clear_arcs_enabled [expr {[info exists ::env(CLEAR_ARCS)] ? $::env(CLEAR_ARCS) : 1}]

set from [get_pins -hierarchical {u_core_reset.stage3*/CLK}]
if {[llength $from] != 1} {
    error "expected one clock pin of u_core_reset.stage3, found [llength $from]"
}
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ![string match clk* $name]} {
            lappend sram_pins [get_pins [$inst getName]/$name]
        }
    }
}
puts "SRAM input pins: [llength $sram_pins]"

foreach {delay title} {min hold max setup} {
    set paths [find_timing_paths -path_delay $delay -from $from -to $sram_pins \
                   -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no $title path from the clock-edge reset into an SRAM pin"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[$path slack] < [$worst slack]} { set worst $path }
    }
    puts [format "RESET ARCS %s at %s: %d SRAM pins reached, worst slack %.3f ns at %s" \
        $title $corner [llength $paths] [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
    report_checks -path_delay $delay -from $from -to [$worst pin] -format full -digits 3
}
