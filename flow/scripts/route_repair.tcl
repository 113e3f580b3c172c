# ==============================================================================
# route_repair.tcl  Repair on extracted parasitics of the routed design
# ==============================================================================

source flow/scripts/util.tcl
source flow/scripts/reroute.tcl
set ::clock_tree_built 1
# The functional constraints leave the scan inputs without a hold check. In
# shift they are held 0 ns after the mean clock arrival, as in the functional
# constraints, and the first flip-flop of a chain can sit beside its port:
# run R9 missed hold by 0.076 ns at ff in shift from scan_in[5] to the core
# reset synchronizer's first stage. This stage repairs hold on those paths.
set ::scan_input_hold 1
open_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]

set reports [file dirname [file dirname $::env(STAGE_OUT)]]/reports/[file rootname [file tail $::env(STAGE_OUT)]]
file mkdir $reports

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The routed database's extraction, as sign-off makes it. Nets that the
# repair creates or changes are estimated from their Steiner trees with the
# fitted wire RC until the next extraction.
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(STAGE_IN)]_$corner.spef
}
est::set_parasitics_src placement
report_corners
report_corners $reports/before.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_before.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_before.rpt
set antennas_before [antenna_nets $reports/antennas_before.rpt]
puts "Nets over the antenna ratio before the repair: [dict size $antennas_before]"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The margins cover the estimate on the changed nets. Buffer removal is left
# out: the global router cannot merge two routes read from the detailed route
# (GRT-0703 on run R12n).
set setup_margin 0.1
set hold_margin  0.02

# The clock trunk's non-default rule is off for the global router and back
# for the detailed router (see strip_rules).
set rules [strip_rules]
global_route -start_incremental
set before [cell_state]

# ------------------------------------------------------------------------------
# Useful skew
# ------------------------------------------------------------------------------
# Most registers that miss setup on run R13's extraction have time to spare
# on the paths that they launch (u_enqueue.access_data 8.3 ns, the free
# list's memory_count 2.2 ns) and over 0.3 ns of hold at ff. Such a
# register gets a chain of one to three clkbuf_1 beside its clock pin, each
# of which clocks it about 0.3 ns later at ss and 0.12 ns at ff, before the
# data path repair. The chain covers the miss and 0.05 ns more, as far as the
# paths that the register launches keep 0.1 ns over the delay at ss, and its
# hold slack exceeds the delay by as much at ss and at ff. One buffer a
# register (probe R13s, on R13's extraction) left the free list's
# memory_count 0.23 ns short. Clock gates and port registers keep their
# clocks. An SRAM port whose inputs miss setup is treated alike at its clock
# pin (clk0 or clk1), with its reads as the launched paths, its inputs of
# that port for hold, and its arrival kept 0.1 ns inside the late end of the
# window around the register mean that the clock report checks (1.5 ns):
# after run R15 the head table and link SRAMs' write inputs were most of
# the misses, while their reads had 1 to 4 ns to spare.
lassign [useful_skew 0 0.05] skew_pins skew_buffers
puts "Clock pins clocked later: $skew_pins, behind $skew_buffers buffers"
report_corners

# ------------------------------------------------------------------------------
# Long nets
# ------------------------------------------------------------------------------
# On run R13 the scan-enable net net3597 reaches 1.56 ns at its far pins
# against 1.5 ns: a buf_16 drives 40 loads spread over 750 um, and the wire
# adds 0.70 ns to the driver's 0.79 ns. repair_design on the extraction left
# it (run R13r). Each signal net with a load over 90% of the limit at ss
# gets its loads grouped in squares of 100 um, each group behind a buf_4 at
# its center.
set slew_limit [sta::max_slew_check_limit]
set long_nets [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin slew_max] <= 0.9 * $slew_limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set db_net [sta::sta_to_db_net $net]
    dict set long_nets [$db_net getName] $db_net
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set square [expr {100 * $dbu}]
set long_buffers 0
dict for {name db_net} $long_nets {
    set groups [dict create]
    foreach iterm [$db_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        dict lappend groups "[expr {$x / $square}],[expr {$y / $square}]" [list $iterm $x $y]
    }
    dict for {key group} $groups {
        set pins {}
        set sx 0
        set sy 0
        foreach load $group {
            lassign $load iterm x y
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            incr sx $x
            incr sy $y
        }
        set n [llength $group]
        insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_4 \
            -location [list [expr {$sx / double($n) / $dbu}] [expr {$sy / double($n) / $dbu}]] \
            -buffer_name split_long -net_name split_long_net
        incr long_buffers
    }
}
puts "Long nets: [dict size $long_nets], their loads put behind $long_buffers buffers"

repair_design -slew_margin 10 -cap_margin 10 -max_utilization $::env(MAX_UTILIZATION)
repair_timing_estimated -setup -setup_margin $setup_margin -skip_buffer_removal \
    -max_utilization $::env(MAX_UTILIZATION) -repair_tns 100
repair_timing_estimated -hold -hold_margin $hold_margin -max_utilization $::env(MAX_UTILIZATION)
report_corners
report_corners $reports/repaired.rpt

# Only new and resized cells move; the others keep their places.
legalize_changed $before
set changed [changed_cells $before]
puts "Cells added, resized or moved: [llength $changed]"

# ------------------------------------------------------------------------------
# Detailed route again, of every signal net
# ------------------------------------------------------------------------------
# The global router routes the changed nets again and keeps the guides of
# the others. Run R13r rerouted only the 586 nets on changed cells, and the
# detailed router stayed at 1,539 violations for 58 iterations: it left the
# wires of unchanged nets in place, and most violations lay between those
# and the rerouted nets. Here every signal net loses its wires and the
# detailed router routes the whole design again from the guides, as the
# routing stage did; the timing of unchanged nets then moves by what the new
# wires differ from the old ones, which the sign-off extraction measures.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
restore_rules $rules
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
puts "Signal nets routed again: $cleared"
global_connect
set route_args [list -output_drc $reports/drc.rpt -verbose 1]
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
if {$violations} {
    write_db [file rootname $::env(STAGE_OUT)]-violations.odb
    error "detailed route ended with $violations violations"
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# One diode round with every other cell locked, as in the routing stage.
antenna_rounds $reports $route_args 1 {} 0
global_connect

# ------------------------------------------------------------------------------
# Sizing ECO on this round's extraction (last round only)
# ------------------------------------------------------------------------------
if {[info exists ::env(ROUTE_ECO)] && $::env(ROUTE_ECO)} {
    source flow/scripts/route_eco.tcl
}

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
