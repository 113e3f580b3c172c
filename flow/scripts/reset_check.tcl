# ==============================================================================
# reset_check.tcl  Clock-edge reset into the SRAM pins
# ==============================================================================

set corner $::env(CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# A placed database without extraction takes wire estimates and ideal clocks
set ::clock_tree_built [expr {$::env(SPEF) ne ""}]
read_sdc $::env(SDC_FUNC_FILE)
if {$::clock_tree_built} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set from [get_pins -hierarchical {u_core_reset.stage3*/CLK}]
if {[llength $from] != 1} {
    error "expected one clock pin of u_core_reset.stage3, found [llength $from]"
}

# Port-0 gate of the kept macros
# With clear-to-output arcs left out, as sign-off leaves them, the copy of
# the core reset reaches csb0 of each macro whose contents survive a reset
# only through the port-0 gate. That path must exist and meet setup and hold.
set failed 0
foreach macro {u_group_mem u_fanout_mem u_drr_mem u_shaper_mem} {
    set pin [get_pins $macro.u_macro/csb0]
    foreach {delay title} {max setup min hold} {
        set path [lindex [find_timing_paths -path_delay $delay -from $from -to $pin] 0]
        if {$path eq ""} {
            puts "RESET GATE $macro $title at $corner: no path from the copy of the core reset to csb0"
            set failed 1
            continue
        }
        set slack [expr {[$path slack] * 1e9}]
        puts [format "RESET GATE %s %s at %s: slack %.3f ns" $macro $title $corner $slack]
        if {$slack < 0} {
            set failed 1
        }
    }
}

# Paths through the clear pins
# Reported for every SRAM input, with the clear-to-output arcs traced. They
# must reach more inputs than the timed paths alone, or the arcs were not
# traced.
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ![string match clk* $name]} {
            lappend sram_pins [get_pins [$inst getName]/$name]
        }
    }
}
set timed [llength [find_timing_paths -path_delay max -from $from -to $sram_pins \
                       -group_path_count 100000 -endpoint_path_count 1]]
set sta_preset_clear_arcs_enabled 1
foreach {delay title} {min hold max setup} {
    set paths [find_timing_paths -path_delay $delay -from $from -to $sram_pins \
                   -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] <= $timed} {
        puts "RESET ARCS $title at $corner: [llength $paths] SRAM inputs reached, no more than the $timed of the timed paths"
        set failed 1
        continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    puts [format "RESET ARCS %s at %s: %d of %d SRAM inputs reached, worst slack %.3f ns at %s" \
        $title $corner [llength $paths] [llength $sram_pins] [expr {[$worst slack] * 1e9}] \
        [get_full_name [$worst pin]]]
}

# Held port 0
# With the copy at 0, case analysis must hold csb0 of each kept macro at 1.
# It does so only where every gate on the way has the copy's value as a
# controlling input, so a late change on another input cannot reach csb0.
set sta_preset_clear_arcs_enabled 0
set_case_analysis 0 [get_pins -hierarchical {u_core_reset.stage3*/Q}]
foreach macro {u_group_mem u_fanout_mem u_drr_mem u_shaper_mem} {
    set value [sta::pin_sim_logic_value [get_pins $macro.u_macro/csb0]]
    puts "RESET HOLD $macro: csb0 at $value with the copy of the core reset at 0"
    if {$value ne "1"} {
        set failed 1
    }
}

if {$failed} {
    puts "RESET CHECK FAIL"
    exit 1
}
puts "RESET CHECK PASS"
