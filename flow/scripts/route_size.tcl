# ==============================================================================
# route_size.tcl  Path sizing on the extraction of the repaired design
# ==============================================================================

source flow/scripts/util.tcl
source flow/scripts/reroute.tcl
set ::clock_tree_built 1
set ::scan_input_hold 1
open_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]

set reports [file dirname [file dirname $::env(STAGE_OUT)]]/reports/[file rootname [file tail $::env(STAGE_OUT)]]
file mkdir $reports

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(STAGE_IN)]_$corner.spef
}
report_corners
report_corners $reports/before.rpt
report_checks -path_delay max -group_path_count 40 -format end > $reports/setup_before.rpt

# ------------------------------------------------------------------------------
# Global route state
# ------------------------------------------------------------------------------
# The wires are removed before the global router starts. A new session's
# global router takes stored wires as blockages, not as usage, and then
# routes changed nets round the logic area (run IT7a). The detailed router
# routes every signal net again from its guides, as the repair rounds do.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
puts "Signal nets routed again: $cleared"
set rules [strip_rules]
global_route -start_incremental
set before [cell_state]

# ------------------------------------------------------------------------------
# Path sizing
# ------------------------------------------------------------------------------
# After the second repair round of run R18, seven endpoints missed setup by
# up to 0.079 ns, and the useful skew step left them: six are port registers
# of the ingress, whose clocks stay with the tree, and the seventh is the
# head table's write data, whose clock pin sits at the late end of its
# window. Their worst paths end in mux2_1 cells (0.86 ns at ss) and pass
# small inverters and gates beside long nets. Each combinational cell on the
# worst path of an endpoint below the margin (flip-flops, latches, clock
# and delay cells aside) is tried at every larger drive
# of its family. A size is kept where the endpoint gains, no other endpoint
# falls below the worst slack, and hold keeps its margin at both corners.
set size_margin 0.10
set hold_margin 0.02
set size_passes 10

proc hold_worst {} {
    set worst 1e9
    foreach corner {slow fast} {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
    }
    return $worst
}

proc setup_worst {} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]
}

proc larger_sizes {cell} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $cell match family drive]} { return {} }
    set sizes [dict create]
    foreach other [get_lib_cells */${family}_*] {
        set name [get_name $other]
        if {![regexp "^${family}_(\[0-9\]+)\$" $name match size] || $size <= $drive} continue
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {!$barred} { dict set sizes $size $name }
    }
    return [lmap size [lsort -integer [dict keys $sizes]] { dict get $sizes $size }]
}

set hold_floor [expr {min([hold_worst], $hold_margin)}]

# ------------------------------------------------------------------------------
# Delay cells on paths short of setup
# ------------------------------------------------------------------------------
# The hold repairs of the earlier stages leave delay cells on paths that miss
# setup once routed. After the second repair round of run R23, the head
# table's write data din0[10] missed setup by 0.190 ns through hold34435, a
# dlygate4sd3_1 of 1.256 ns at ss, while every path through that cell kept
# 0.523 ns of hold at ff; as a dlygate4sd2_1 the endpoint read +0.502 ns and
# the paths through it 0.311 ns of hold at ff (probe on that round's
# extraction). A delay cell on the worst path of an endpoint below the
# margin therefore steps down through dlygate4sd3_1, dlygate4sd2_1,
# dlygate4sd1_1 and buf_2 while the endpoint gains, no other endpoint falls
# below the worst slack, and every path through the cell keeps 0.10 ns of
# hold at both corners, which leaves room for the stepping's 20 ps more
# hold uncertainty.
set delay_cells {sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__buf_2}
set delay_hold  0.10

proc hold_through {pin} {
    set worst 1e9
    foreach corner {slow fast} {
        foreach path [find_timing_paths -through $pin -path_delay min -corner $corner] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

set shortened [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -slack_max $size_margin -group_path_count 200 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set gained 0
    foreach name $endpoints {
        set end   [get_pins $name]
        set path  [lindex [find_timing_paths -to $end -path_delay max] 0]
        set slack [get_property $path slack]
        if {$slack >= $size_margin} continue
        foreach pin [[$path path] pins] {
            if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
            set inst     [$pin instance]
            set original [get_name [$inst liberty_cell]]
            set step     [lsearch -exact $delay_cells $original]
            if {$step < 0 || $step == [llength $delay_cells] - 1} continue
            set kept  $original
            set worst [setup_worst]
            foreach smaller [lrange $delay_cells [expr {$step + 1}] end] {
                replace_cell $inst $smaller
                set now [get_property $end slack_max]
                set all [setup_worst]
                if {$now > $slack + 0.002 && ($all >= $worst - 0.0005 || $all >= $now - 0.0005)
                    && [hold_through $pin] >= $delay_hold && [hold_worst] >= $hold_floor} {
                    set slack $now
                    set kept  $smaller
                } else {
                    break
                }
            }
            replace_cell $inst $kept
            if {$kept ne $original} {
                dict set shortened [get_full_name $inst] $kept
                incr gained
                puts [format "Delay cells, pass %d: %s %s -> %s, %s at %.3f ns" $pass [get_full_name $inst] $original $kept $name $slack]
            }
        }
    }
    puts [format "Delay cells, pass %d: %d cells stepped down, setup WNS %.3f ns, hold WNS %.3f ns" $pass $gained [setup_worst] [hold_worst]]
    if {!$gained} break
}
puts "Delay cells stepped down: [dict size $shortened]"

set resized [dict create]
for {set pass 1} {$pass <= $size_passes} {incr pass} {
    # Endpoints are named first, since a change frees the paths found.
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -slack_max $size_margin -group_path_count 200 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    if {![llength $endpoints]} break
    set gained 0
    foreach name $endpoints {
        set end   [get_pins $name]
        set path  [lindex [find_timing_paths -to $end -path_delay max] 0]
        set slack [get_property $path slack]
        if {$slack >= $size_margin} continue
        set cells {}
        foreach pin [[$path path] pins] {
            if {[get_property $pin direction] ne "output" || [$pin is_top_level_port] || [sta::is_clock $pin]} continue
            set inst [$pin instance]
            if {[regexp {__(df|dl|edf|sdf|sdl|sedf|clk)} [get_name [$inst liberty_cell]]]} continue
            lappend cells [get_full_name $inst]
        }
        foreach cell $cells {
            set inst     [get_cells $cell]
            set original [get_name [get_property $inst liberty_cell]]
            set kept     $original
            set worst    [setup_worst]
            foreach larger [larger_sizes $original] {
                replace_cell $inst $larger
                set now [get_property $end slack_max]
                set all [setup_worst]
                if {$now > $slack + 0.002 && ($all >= $worst - 0.0005 || $all >= $now - 0.0005) && [hold_worst] >= $hold_floor} {
                    set slack $now
                    set kept  $larger
                }
            }
            replace_cell $inst $kept
            if {$kept ne $original} {
                dict set resized $cell $kept
                incr gained
                puts [format "Sizing pass %d: %s %s -> %s, %s at %.3f ns" $pass $cell $original $kept $name $slack]
            }
        }
    }
    puts [format "Sizing pass %d: %d cells resized, setup WNS %.3f ns, hold WNS %.3f ns" $pass $gained [setup_worst] [hold_worst]]
    if {!$gained} break
}
puts "Cells resized: [dict size $resized]"
report_corners
report_corners $reports/sized.rpt
report_checks -path_delay max -group_path_count 40 -format end > $reports/setup_sized.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_sized.rpt

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------
legalize_changed $before
puts "Cells resized or moved: [llength [changed_cells $before]]"
# The global router keeps the report file's name as the caller's string and
# writes later congestion reports to it: a name made for one call left it
# pointing at freed text, and the ECO pass of run R19a stopped on it
# (ODB-0269). The name is therefore held in a variable that lives as long
# as the session.
set ::congestion_report $reports/congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $::congestion_report
restore_rules $rules
global_connect
set route_args [list -output_drc $reports/drc.rpt -verbose 1]
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
if {$violations} {
    write_db [file rootname $::env(STAGE_OUT)]-violations.odb
    error "detailed route ended with $violations violations"
}

# One diode round with every other cell locked, as in the repair rounds
antenna_rounds $reports $route_args 1 {} 0
global_connect

# ------------------------------------------------------------------------------
# Sizing and skew ECO on the extraction
# ------------------------------------------------------------------------------
# Its state 0 is this stage's detailed route. Passes follow only where that
# state misses setup, hold, a limit or the antenna rule.
source flow/scripts/route_eco.tcl

if {![design_is_routed]} {
    error "some nets are left unrouted"
}
if {[info exists ::stage_result]} {
    file copy -force $::stage_result $::env(STAGE_OUT)
    puts "Stage result: $::stage_result"
    exit
}
save_stage $::env(STAGE_OUT)
puts "Router violations: [drt::detailed_route_num_drvs]"
report_design_area
report_design_area > $reports/area.rpt
