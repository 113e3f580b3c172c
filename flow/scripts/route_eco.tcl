# ==============================================================================
# route_eco.tcl  Sizing and skew ECO on the extraction of the routed design
# ==============================================================================
# Sourced at the end of the last round of route_repair.tcl (ROUTE_ECO = 1),
# in the session that routed the round. The repair rounds add buffers, whose
# new nets they can only estimate: run R15b's worst path read +0.461 ns at
# its round's estimate and -0.283 ns extracted, all of the difference on one
# net that the round had made (0.123 pF estimated, 0.190 pF routed). Each
# pass of this step extracts the routed design at ss and ff, clocks the
# registers and SRAM ports that miss setup later where their launched paths
# and hold allow, resizes cells and swaps pins where setup or a transition
# or capacitance limit is missed, and then routes again only the nets of
# the cells that changed and of the cells beside them.
#
# The nets routed again come out of the router longer or shorter than the
# routes that the pass was judged on: on run R16 one pass estimated
# +0.036 ns and its extraction read -0.186 ns, and the same pass with fewer
# nets routed again read -0.236 ns (R16b). So every state is extracted, up to
# ECO_PASSES passes run while setup, transition, capacitance, hold or
# antennas miss, and the stage keeps the best extracted state, which is
# never worse than the round itself.
#
# The step runs in the routing session because the detailed router keeps its
# pin access and its view of the wires between calls there. Run as a stage
# of its own on the saved database, the same repair stopped on pins without
# access points (DRT-1231) on cells that it had not touched, and, with
# those cells' nets routed again, stayed at 2,055 shorts and spacing
# violations between nets that it had not touched for 64 iterations (run
# R16e); a detailed route of the saved database with nothing changed
# stopped on the same pin.

# ------------------------------------------------------------------------------
# Extraction of a routed state
# ------------------------------------------------------------------------------
# Extraction rewrites the session's wires (see extract.tcl), so the state is
# saved and extracted by a session of its own. Returns the worst setup and
# hold slack, the pins over a transition or capacitance limit and the nets
# over the antenna ratio.
proc eco_measure {db tag} {
    global reports
    write_db $db
    set stage_in $::env(STAGE_IN)
    set ::env(STAGE_IN) $db
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    if {[catch {exec $openroad -exit -no_splash -threads [ord::thread_count] flow/scripts/extract.tcl \
                    >& $reports/extract_$tag.log} message]} {
        set ::env(STAGE_IN) $stage_in
        error "extraction of $db failed: $message (see $reports/extract_$tag.log)"
    }
    set ::env(STAGE_IN) $stage_in
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $db]_$corner.spef
    }
    report_corners
    report_corners $reports/eco_$tag.rpt
    report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_$tag.rpt
    report_checks -path_delay max -group_path_count 40 -format end > $reports/eco_setup_$tag.rpt
    set hold 1e9
    foreach corner {slow fast} {
        set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
    }
    return [dict create \
        setup      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
        hold       $hold \
        electrical [llength [violating_pins $reports/eco_electrical_$tag.rpt]] \
        antennas   [check_antennas -report_file $reports/eco_antennas_$tag.rpt]]
}

# The net on each pin of every standard cell: a pin swap changes these and
# not the cell.
proc pin_nets {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set state [$inst getName] $nets
    }
    return $state
}

# The next larger drive of a cell's function that the flow may use, or "".
proc next_drive {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master match base drive]} { return "" }
    set best ""
    foreach cell [get_lib_cells -quiet ${base}_*] {
        set name [get_name $cell]
        if {![regexp "^${base}_(\[0-9\]+)\$" $name match other] || $other <= $drive} continue
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {$barred} continue
        if {$best eq "" || $other < $best_drive} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}

# Pins that a report of check_types names as violators
proc violating_pins {report} {
    set pins [dict create]
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match pin]} {
            dict set pins $pin 1
        }
    }
    close $channel
    return [dict keys $pins]
}

# ------------------------------------------------------------------------------
# One pass
# ------------------------------------------------------------------------------
proc eco_pass {pass} {
    global reports route_args

    # The last legalization left its moved cells with a site of padding, and
    # diodes may since abut them (rebuffer34571 on run R16's first attempt,
    # DPL-0011): the padding is cleared before this legalization pads its
    # own cells.
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} { dpl::set_padding_inst $inst 0 0 }
    }
    set rules [strip_rules]
    global_route -start_incremental
    set before [cell_state]
    set nets_before [pin_nets]

    # Useful skew on the endpoints within 0.05 ns of a miss, to 0.1 ns, by the
    # rounds' rules. Its buffers make short clock nets beside the clock pins.
    lassign [useful_skew 0.05 0.1] skew_pins skew_buffers
    puts "ECO pass $pass: clock pins clocked later: $skew_pins, behind $skew_buffers buffers"

    # The driver of each pin over its limit at ss, or within 5% of the
    # transition limit (the sign-off extraction differs a little from the
    # flow's), gets the next larger drive, up to three times. SRAM input pins
    # keep their own 0.04 ns limit out of this (the flow's views drop it; see
    # the timing constraints).
    set slew_limit [sta::max_slew_check_limit]
    set_max_transition [expr {0.95 * $slew_limit}] [current_design]
    set resized_drivers 0
    for {set step 1} {$step <= 3} {incr step} {
        set report $reports/eco_electrical_${pass}_$step.rpt
        report_check_types -max_slew -max_capacitance -violators > $report
        set drivers [dict create]
        foreach name [violating_pins $report] {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} continue
            if {[get_property $pin direction] ne "output"} {
                set net [get_nets -quiet -of_objects $pin]
                if {![llength $net]} continue
                set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
                if {[llength $pin] != 1} continue
            }
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {[[$inst getMaster] isBlock]} continue
            dict set drivers [$inst getName] $inst
        }
        set resized 0
        dict for {name inst} $drivers {
            set master [[$inst getMaster] getName]
            set larger [next_drive $master]
            if {$larger eq ""} {
                puts "Electrical: $name ($master) has no larger drive"
                continue
            }
            replace_cell $name $larger
            puts "Electrical: $name $master -> $larger"
            incr resized
        }
        incr resized_drivers $resized
        if {!$resized} break
    }
    set_max_transition $slew_limit [current_design]
    puts "ECO pass $pass: drivers resized for transition and capacitance: $resized_drivers"

    # Sizing and pin swaps only: no buffer, clone or removal, so that no data
    # net is made or joined. The margin covers the reroute of the changed
    # cells' nets.
    set setup_margin 0.05
    set hold_margin  0.02
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
    report_corners

    # Hold is repaired only where the changes took it below the margin; such
    # a repair adds buffers, whose nets the next extraction measures.
    set hold_worst 1e9
    foreach corner {slow fast} {
        set hold_worst [expr {min($hold_worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
    }
    if {$hold_worst < $hold_margin} {
        puts "Hold at $hold_worst ns after the changes: hold repair"
        repair_timing -hold -hold_margin $hold_margin -max_utilization $::env(MAX_UTILIZATION)
    }
    report_corners
    report_corners $reports/eco_repaired_$pass.rpt
    report_checks -path_delay max -group_path_count 40 -format end > $reports/eco_setup_repaired_$pass.rpt

    # Placement and routing of the changed cells
    legalize_changed $before
    set changed [changed_cells $before]
    set nets_after [pin_nets]
    set swapped {}
    set block [ord::get_db_block]
    dict for {name nets} $nets_after {
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] ne $nets} {
            lappend swapped [$block findInst $name]
        }
    }
    set channel [open $reports/eco_changes_$pass.rpt w]
    foreach inst $changed {
        set name [$inst getName]
        set was [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "new"}]
        puts $channel "changed  $name  $was -> [[$inst getMaster] getName]"
    }
    foreach inst $swapped {
        puts $channel "pins     [$inst getName]  [[$inst getMaster] getName]"
    }
    close $channel
    set touched [lsort -unique [concat $changed $swapped]]
    puts "ECO pass $pass: cells added, resized or moved: [llength $changed]; cells with swapped pins: [llength $swapped]"

    global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion_$pass.rpt
    restore_rules $rules
    puts "ECO pass $pass: nets routed again: [clear_wires $touched 0]"
    global_connect
    route_changed $route_args $touched 0

    # Up to three diode rounds on the nets still over the ratio, every other
    # cell locked, each followed by a detailed route of the nets that changed.
    antenna_rounds $reports $route_args 3 $touched 0
    global_connect
    return [llength $touched]
}

# ------------------------------------------------------------------------------
# Passes
# ------------------------------------------------------------------------------
# A state that misses transition, capacitance, hold or antennas ranks below
# every state that meets them; then the better setup slack wins.
set eco_passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 3}]
set best_score -1e9
set best_db ""
for {set pass 0} {1} {incr pass} {
    set db [file rootname $::env(STAGE_OUT)]_eco$pass.odb
    set state [eco_measure $db $pass]
    set clean [expr {[dict get $state electrical] == 0 && [dict get $state antennas] == 0 && [dict get $state hold] >= 0}]
    set score [expr {[dict get $state setup] - ($clean ? 0 : 100)}]
    puts [format "ECO state %d: setup %.3f ns, hold %.3f ns, %d pins over a limit, %d antenna nets" $pass \
        [dict get $state setup] [dict get $state hold] [dict get $state electrical] [dict get $state antennas]]
    if {$score > $best_score} {
        set best_score $score
        set best_db $db
        set best_pass $pass
    }
    if {($clean && [dict get $state setup] >= 0) || $pass == $eco_passes} break
    eco_pass [expr {$pass + 1}]
}

# The stage's database is the best state. Where that is an earlier one, its
# saved copy is the stage's result, and route_repair.tcl writes nothing.
puts "ECO: state $best_pass kept"
if {$best_db ne $db} {
    set ::stage_result $best_db
}
