# ==============================================================================
# global_route.tcl  Global route, antenna repair and timing repair
# ==============================================================================

source flow/scripts/util.tcl
# Hold from the scan inputs is repaired with the rest (see the functional
# constraints): run R9 missed hold in shift by 0.076 ns at ff from scan_in[5]
# to the core reset synchronizer's first stage, where the chain starts
# beside its port.
set ::scan_input_hold 1
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
# The legalizations after each repair moved 154 clock cells in run R11a, and
# the incremental routes that followed put 16 clock nets through met1 and
# met2. The clock cells are therefore locked while cells are legalized, which
# left none there in run R11b.
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[$iterm isOutputSignal] || [string match *clkbuf* [[$inst getMaster] getName]]
            || [string match *sdlclkp* [[$inst getMaster] getName]]} {
            lappend clock_cells $inst
        }
    }
}
set clock_cells [lsort -unique $clock_cells]
puts "Clock cells held in place: [llength $clock_cells]"

proc hold_clock_cells {status} {
    foreach inst $::clock_cells {
        $inst setPlacementStatus $status
    }
}

# A clock net whose sinks are all clock buffers routes on met3 and met4. Its
# guides on met1 and met2 beyond a gcell at each pin are a clock route
# through the signal layers. Each such guide that does not lie within the
# three by three gcells around one of the net's pins counts with its length.
# (Until run R14 the check summed every met1 and met2 guide against an
# allowance per pin, and stopped the stage on a clock gate's 6 um output net
# whose pin guides in four gcells summed to 69 um.)
proc clock_nets_on_signal_layers {} {
    set block [ord::get_db_block]
    set gcell [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
    set bad {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set trunk 1
        set near {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            set gx [expr {$x / $gcell}]
            set gy [expr {$y / $gcell}]
            lappend near [list [expr {($gx - 1) * $gcell}] [expr {($gy - 1) * $gcell}] \
                               [expr {($gx + 2) * $gcell}] [expr {($gy + 2) * $gcell}]]
            if {[$iterm isOutputSignal]} continue
            if {![string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} { set trunk 0 }
        }
        if {!$trunk} continue
        foreach bterm [$net getBTerms] {
            set pin [$bterm getBBox]
            set gx [expr {([$pin xMin] + [$pin xMax]) / 2 / $gcell}]
            set gy [expr {([$pin yMin] + [$pin yMax]) / 2 / $gcell}]
            lappend near [list [expr {($gx - 1) * $gcell}] [expr {($gy - 1) * $gcell}] \
                               [expr {($gx + 2) * $gcell}] [expr {($gy + 2) * $gcell}]]
        }
        set low 0
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ni {met1 met2}} continue
            set box [$guide getBox]
            set inside 0
            foreach area $near {
                lassign $area x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                incr low [expr {max([$box dx], [$box dy])}]
            }
        }
        if {$low > 0} {
            lappend bad "[$net getName] ([format %.0f [expr {$low / 1000.0}]] um)"
        }
    }
    return $bad
}

set reports [file dirname [file dirname $::env(STAGE_OUT)]]/reports/grt
file mkdir $reports

# ------------------------------------------------------------------------------
# Routing resources
# ------------------------------------------------------------------------------
# With 0.45 and 0.35 on met1 and met2 the logic cluster ran short of tracks,
# and the router took 74 nets on detours of over 1 mm to remove the overflow
# (setup -7.5 ns before repair). At 0.2 on both, 3 nets were left with such
# detours and setup read -1.2 ns (runs G1 and G4). Only the router reads
# these; placement is done. The values are GRT_LAYER_ADJUST, met1 to met4.
# With the cluster spread at a placement density of 0.35, 0.30 and 0.25 on
# met1 and met2 routed without overflow, and the detailed router then kept
# close to the global routes (run R13).
foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The router writes a congestion report only when a whole route ends
# congested, so a report missing or left from an earlier route says nothing.
# Each route therefore starts without its report and is judged by the
# router's own warning (GRT-0115), with the report giving the count. A gcell
# that straddles a macro edge has no capacity left for the met4 pins on that
# edge, so each such pin shows as an overflow of one that the detailed router
# does not see. Those are counted apart.
proc route_global {report args} {
    file delete $report
    grt::set_congestion_report_file $report
    utl::teeStringBegin
    set failed [catch {global_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    if {![string match *GRT-0115* $log]} {
        return {0 0}
    }
    if {![file exists $report]} {
        error "global route ended congested and wrote no report to $report"
    }
    set real 0
    set edge 0
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach {match capacity count} [regexp -all -inline {capacity:(\d+) usage:\d+ overflow:(\d+)} $text] {
        if {$capacity == 0 && $count == 1} { incr edge } else { incr real $count }
    }
    if {$real + $edge == 0} {
        error "global route ended congested and $report counts no overflow"
    }
    list $real $edge
}

# The incremental routes write no report, and only the router's warning tells
# whether one ended congested. With no count to judge, their state is logged
# for the run record.
proc route_incremental {} {
    utl::teeStringBegin
    set failed [catch {global_route -end_incremental -allow_congestion} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    expr {[string match *GRT-0115* $log] ? "congested" : "clear"}
}

# The route is kept with its congestion so that the report shows where it
# lies. A route that still overflows is saved aside and stops the stage.
pin_access
lassign [route_global $reports/congestion.rpt -congestion_iterations 30 \
    -resistance_aware -critical_nets_percentage 10 -allow_congestion -verbose] overflow edge

estimate_parasitics -global_routing
report_corners
puts "Global route overflow: $overflow, macro edge pins: $edge"
if {$overflow} {
    save_stage [file rootname $::env(STAGE_OUT)]-overflow.odb
    error "global route overflows by $overflow, see $reports/congestion.rpt"
}

# ------------------------------------------------------------------------------
# Repair with routed parasitics
# ------------------------------------------------------------------------------
set hold_margin 0.05

# The setup margin covers the step from the global-route estimate to the
# extraction, which read 0.38 ns on the worst paths of run R4.
set setup_margin 0.3

# The electrical margins at global route are twice those of placement: the
# detailed route of run R9 left 18 pins up to 5% over the transition limit
# and 7 up to 6% over capacitance with 10% here.
set slew_margin 20
set cap_margin  20

repair_design -slew_margin $slew_margin -cap_margin $cap_margin \
    -max_utilization $::env(MAX_UTILIZATION)
global_route -start_incremental
hold_clock_cells LOCKED
detailed_placement
hold_clock_cells PLACED
puts "Incremental route after electrical repair: [route_incremental]"

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin \
    -max_utilization $::env(MAX_UTILIZATION) -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_utilization $::env(MAX_UTILIZATION)
global_route -start_incremental
hold_clock_cells LOCKED
detailed_placement
hold_clock_cells PLACED
puts "Incremental route after timing repair: [route_incremental]"

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# Most nets over the ratio exceed the met3 side-area limit by less than twice,
# on long runs into one small gate, and a jumper to met4 near the gate clears
# them without a cell. The SRAM inputs carry a gate area in their run-time LEF,
# and their address nets lie 25 to 97 times over. Diodes go only where jumpers
# did not help: at a ratio margin of 30 the repair added 11,708 diodes, whose
# load cost 5 ns of setup (runs R1 and P5).
check_antennas -report_file $reports/antennas_unrepaired.rpt

# The antenna repair's diode rounds route a net with a non-default rule again
# outside the clock layers. In run R22 the register tree's root net
# (clk_registers33639, 770 um between its two pins) came out of them with
# 221 um on met1 and met2. With the rule taken off the two clock nets that
# carry it, a probe of the stage left it on met3 and met4. Sign-off holds
# such nets to the LEF's spacing only.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        puts "Non-default rule taken off [$net getName]"
        $net setNonDefaultRule NULL
    }
}
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -iterations 3 -ratio_margin 10 -allow_congestion
hold_clock_cells LOCKED
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -iterations 2 -ratio_margin 10 -allow_congestion
hold_clock_cells PLACED
check_antennas -report_file $reports/antennas.rpt

# Diodes load the nets they protect, and jumpers move wire to met3 and met4,
# so the electrical repair runs again on the final routes.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin \
    -max_utilization $::env(MAX_UTILIZATION)
global_route -start_incremental
hold_clock_cells LOCKED
detailed_placement
hold_clock_cells PLACED
puts "Incremental route after antennas: [route_incremental]"

# The antenna repair, the electrical repair after it and their legalization
# took the hold repair's +0.050 ns at ff to -0.031 ns in run R12, on
# scan-data inputs fed from a neighbouring register, and sign-off then
# missed hold by 0.050 ns. Hold is therefore repaired once more, last.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -max_utilization $::env(MAX_UTILIZATION)
global_route -start_incremental
hold_clock_cells LOCKED
detailed_placement
hold_clock_cells PLACED
puts "Incremental route after the last hold repair: [route_incremental]"

# ------------------------------------------------------------------------------
# Clock routes
# ------------------------------------------------------------------------------
# Run R11a ended with the register tree's first net on met1 and met2
# (0.545 pF against 0.142 pF placed, 0.84 ns of wire at ss) and its worst
# path 2.0 ns short. The stage stops if a clock net runs on the signal layers.
# A whole route at this point (run R11b) put the clock nets back, but left
# 33 pins over the transition limit, up to 3.4 ns, on nets that it lengthened
# after the last repair.
# The diode rounds can still take a clock net down to met1 and met2 with the
# rule off: in run R23 the register tree's root net (clk_registers33639) came
# out of repair_antennas -diode_only with 207 um there, and a reconnect inside
# an incremental route, with the signal layers raised to met3 for it, left it
# so (probe of the stage with the check after each step). The global router
# keeps no record of the clock layers for a net that it routes again there.
# The guides of such a net on met1 and met2 outside its pins' gcells are
# therefore moved to met3 and met4 over the same gcells, and the detailed
# router, which routes inside the guides, keeps the net on the clock layers.
proc lift_clock_guides {} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set met3  [$tech findLayer met3]
    set met4  [$tech findLayer met4]
    set gcell [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
    foreach entry [clock_nets_on_signal_layers] {
        regexp {^(.*) \([0-9]+ um\)$} $entry match name
        set net [$block findNet $name]
        set pins {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            set gx [expr {$x / $gcell}]
            set gy [expr {$y / $gcell}]
            lappend pins [list [expr {($gx - 1) * $gcell}] [expr {($gy - 1) * $gcell}] \
                               [expr {($gx + 2) * $gcell}] [expr {($gy + 2) * $gcell}]]
        }
        set kept   {}
        set lifted {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set low [expr {[[$guide getLayer] getName] in {met1 met2}}]
            set inside 0
            foreach area $pins {
                lassign $area x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                    set inside 1
                }
            }
            if {$low && !$inside} {
                lappend lifted $rect
            } else {
                lappend kept [list [$guide getLayer] [$guide getViaLayer] $rect [$guide isCongested]]
            }
        }
        $net clearGuides
        foreach guide $kept {
            lassign $guide layer via rect congested
            set box [odb::Rect]
            $box init {*}$rect
            odb::dbGuide_create $net $layer $via $box $congested
        }
        foreach rect [lsort -unique $lifted] {
            set box [odb::Rect]
            $box init {*}$rect
            odb::dbGuide_create $net $met3 $met3 $box 0
            odb::dbGuide_create $net $met3 $met4 $box 0
            odb::dbGuide_create $net $met4 $met4 $box 0
        }
        puts "Clock guides lifted to met3 and met4: $entry, [llength [lsort -unique $lifted]] guides"
    }
}
lift_clock_guides

set stray [clock_nets_on_signal_layers]
if {[llength $stray]} {
    error "[llength $stray] clock nets run on met1 and met2: [join [lrange $stray 0 9] {, }]"
}

check_placement -verbose
global_connect

estimate_parasitics -global_routing
check_constraints
save_stage $::env(STAGE_OUT)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 3 > $reports/hold_$corner.rpt
}
report_corners
report_corners $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
report_design_area > $reports/area.rpt
