# ==============================================================================
# reroute.tcl  Procedures for repairs on a routed database
# ==============================================================================

# Master and place of every standard cell
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

# Cells added, resized or moved since the state was taken
proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalizes new and resized cells around the others, which stay locked.
# The legalizer keeps a moving cell clear of its own padding only, so a new
# or resized cell could abut a locked tie cell (run R13r, DPL-0011): every
# moving cell therefore gets a site of padding on each side too.
proc legalize_changed {before} {
    set locked {}
    set moving {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend moving $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    foreach inst $moving {
        dpl::set_padding_inst $inst 1 1
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_moved_placement
}

# The check holds the moving cells to their own padding. A diode that an
# antenna repair put against a tie cell stands in the routed design already
# (ANTENNA_5392 beside u_group_mem.u_macro_30557 in run R13) and is not this
# legalization's change, so the tie cells' padding is left out of the check.
proc check_moved_placement {} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

# Every net on a changed cell loses its wires, and so does every net on a cell
# within reach of one (abutting cells at a reach of 0).
proc clear_wires {changed reach_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set bin   [expr {20 * $dbu}]
    set reach [expr {round($reach_um * $dbu)}]
    set bins  [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
    }
    set nets [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $bins "$bx,$by"]} continue
                foreach other [dict get $bins "$bx,$by"] {
                    set obox [$other getBBox]
                    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
                    }
                }
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    return [dict size $nets]
}

# Detailed route of the nets without wires. Where the router stops on a pin
# without an access point (DRT-1231), that cell's nets lose their wires too
# and the router starts again. Where the message does not name the pin, the
# nets around the changed cells are cleared over twice the reach.
proc route_changed {route_args changed reach_um} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            set violations [drt::detailed_route_num_drvs]
            if {$violations} {
                write_db [file rootname $::env(STAGE_OUT)]-violations.odb
                error "detailed route ended with $violations violations"
            }
            return
        }
        if {![string match *DRT-1231* "$message $log"]} {
            error $message
        }
        set inst "NULL"
        if {[regexp {Pin (\S+) does not have access point} "$log $message" match pin]} {
            set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ ""} $name]]
            }
        }
        if {$inst eq "NULL"} {
            set reach_um [expr {max(5, 2 * $reach_um)}]
            puts "Detailed route stopped on a pin without access, nets within $reach_um um are routed again: [clear_wires $changed $reach_um]"
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "Detailed route stopped at $pin, its nets are routed again"
    }
    error "detailed route stopped five times on pins without access"
}

# The clock trunk's non-default rule stops the incremental global route with
# a heap underflow (GRT-0183) on a routed design, so it is taken off for the
# global router and put back for the detailed router: a detailed route
# without it left the trunk open in run R9.
proc strip_rules {} {
    set rules {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend rules $net $rule
            $net setNonDefaultRule NULL
        }
    }
    return $rules
}

proc restore_rules {rules} {
    foreach {net rule} $rules {
        $net setNonDefaultRule $rule
    }
}

# Nets over the antenna ratio, from the report of check_antennas
proc antenna_nets {report} {
    check_antennas -report_file $report
    set nets [dict create]
    set channel [open $report]
    foreach {match name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] {
        dict set nets $name 1
    }
    close $channel
    return $nets
}

# A diode at each gate pin over the ratio on the given nets, placed on the
# pin for the legalizer to move beside it, a site clear of its neighbours (see
# check_moved_placement). The net keeps its wires.
proc diodes_beside_gates {report nets} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set net ""
    set pin ""
    set inserted 0
    foreach line $lines {
        if {[regexp {^Net: (\S+)} $line match net]} {
            set pin ""
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)} $line match pin]} continue
        if {$pin eq "" || ![string match *VIOLATED* $line] || ![dict exists $nets $net]} continue
        set slash [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set term  [string range $pin [expr {$slash + 1}] end]
        set pin   ""
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $term]
        set box   [$iterm getBBox]
        set name  ANTENNA_REPAIR_[incr ::repair_diodes]
        while {[$block findInst $name] ne "NULL"} {
            set name ANTENNA_REPAIR_[incr ::repair_diodes]
        }
        set diode [odb::dbInst_create $block $master $name]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        dpl::set_padding_inst $diode 1 1
        [$diode findITerm DIODE] connect [$iterm getNet]
        incr inserted
    }
    return $inserted
}
set ::repair_diodes 0

# Every placed standard cell is locked, for a legalization that must move
# only the cells added since.
proc lock_placed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# repair_timing takes a routed design's parasitics as extracted and estimates
# no net that it changes, so the routed state is hidden from it.
proc repair_timing_estimated {args} {
    rename ::design_is_routed ::design_is_routed_as_built
    proc ::design_is_routed {args} { return 0 }
    set failed [catch {repair_timing {*}$args} result]
    rename ::design_is_routed {}
    rename ::design_is_routed_as_built ::design_is_routed
    if {$failed} {
        error $result
    }
}

# Diode rounds on nets still over the antenna ratio. Every placed cell is
# locked while the diodes go in, so that their legalization moves no other
# cell: with the cells free, the diodes for 253 nets of run R7 moved enough
# cells that the router was left with 5,529 violations after 25 minutes.
proc antenna_rounds {reports route_args rounds changed reach_um} {
    set round 0
    while {[set violations [check_antennas -report_file $reports/antennas_$round.rpt]] && $round < $rounds} {
        puts "Antenna round $round: $violations nets over the ratio"
        set before [cell_state]
        set locked [lock_placed]
        set rules [strip_rules]
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -allow_congestion
        restore_rules $rules
        unlock_cells $locked
        set moved 0
        set added 0
        foreach inst [changed_cells $before] {
            if {[dict exists $before [$inst getName]]} { incr moved } else { incr added }
        }
        puts "Antenna round $round: $added cells added, $moved cells moved or resized"
        route_changed $route_args $changed $reach_um
        incr round
    }
    check_antennas -report_file $reports/antennas.rpt
}

# Worst slack of the paths that the arguments select, or 1e9 without one
proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

# Useful skew at the clock pins of registers and SRAM ports whose inputs
# have less setup slack than slack_max (see route_repair.tcl). A chain of one
# to three clkbuf_1 beside the clock pin takes the worst input to target,
# as far as the launched paths and the hold of the inputs allow. Returns the
# clock pins and the buffers.
proc useful_skew {slack_max target} {
    set skew_cell   sky130_fd_sc_hd__clkbuf_1
    set skew_slow   0.30
    set skew_fast   0.12
    set skew_margin 0.10
    set skew_most   3
    set sram_late   1.5

    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # The endpoints are listed first: a later search frees the paths found.
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $slack_max] {
        set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$iterm ne "NULL"} { lappend endpoints $iterm [get_property $path slack] }
    }

    set skewed [dict create]
    set ports [get_ports {in_* out_* drop_*}]
    foreach {iterm slack} $endpoints {
        set inst   [$iterm getInst]
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            if {![regexp {^[a-z]+([01])} [[$iterm getMTerm] getName] match port]} continue
            set clock_pin [get_pins $name/clk$port]
            set inputs {}
            foreach other [$inst getITerms] {
                set mterm [[$other getMTerm] getName]
                if {[$other isInputSignal] && [regexp "^(addr|din|csb|web|wmask)$port" $mterm]} {
                    lappend inputs [get_pins $name/$mterm]
                }
            }
            set late_room [expr {$register_mean + $sram_late - [get_property $clock_pin arrival_max_rise]}]
            set launch [get_pins $name/clk$port]
            set capture $inputs
        } else {
            if {[string match *dlclkp* $master] || [$inst findITerm CLK] eq "NULL"} continue
            if {[string match clknet_port* [[[$inst findITerm CLK] getNet] getName]]} continue
            set clock_pin [get_pins $name/CLK]
            set late_room 1e9
            set launch  [get_cells $name]
            set capture [get_cells $name]
            if {[llength [find_timing_paths -path_delay max -from $ports -to $capture -group_path_count 1]] ||
                [llength [find_timing_paths -path_delay max -from $launch -to $ports -group_path_count 1]]} continue
        }
        set key [get_full_name $clock_pin]
        if {[dict exists $skewed $key]} continue
        set stages [expr {int(ceil(($target - $slack) / $skew_slow))}]
        foreach {limit step} [list [worst_slack -corner slow -path_delay max -from $launch] $skew_slow \
                                   [worst_slack -corner slow -path_delay min -to $capture] $skew_slow \
                                   [worst_slack -corner fast -path_delay min -to $capture] $skew_fast \
                                   $late_room $skew_slow] {
            set stages [expr {min($stages, int(floor(($limit - $skew_margin) / $step)))}]
        }
        set stages [expr {min($stages, $skew_most)}]
        if {$stages < 1} continue
        dict set skewed $key [list $clock_pin $stages]
    }

    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffers 0
    dict for {key entry} $skewed {
        lassign $entry pin stages
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $skew_cell \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clkbuf_skew -net_name clknet_skew]
            [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]] setSigType CLOCK
            incr buffers
        }
    }
    return [list [dict size $skewed] $buffers]
}
