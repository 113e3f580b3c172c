# ==============================================================================
# stepping.tcl  Hold and slew ECO of the industrial-temperature stepping
# ==============================================================================

source flow/scripts/util.tcl
set ::clock_tree_built 1

set reports [file dirname [file dirname $::env(STAGE_OUT)]]/reports/eco
file mkdir $reports

# ------------------------------------------------------------------------------
# Corners and modes
# ------------------------------------------------------------------------------
# Both modes are timed at the three sign-off corners in one session. Each
# corner starts from the parasitics that the base revision's sign-off run
# extracted from this database.
set corners {
    ss_100C_1v60 rules.openrcx.sky130A.max.calibre
    tt_025C_1v80 rules.openrcx.sky130A.nom.calibre
    ff_n40C_1v95 rules.openrcx.sky130A.min.calibre
}
set modes [list \
    func  [list $::env(SDC_FUNC_FILE) $::env(SDC_STEPPING_FILE)] \
    shift [list flow/sdc/numbat_tm_shift.sdc $::env(SDC_STEPPING_FILE)]]
set cell_libs       $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir       $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set base_parasitics [expr {[info exists ::env(BASE_PARASITICS)] ? $::env(BASE_PARASITICS) \
                                                                : "build/signoff/numbat_tm/parasitics"}]

dict for {corner rules} $corners {
    read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set_dont_use_cells

dict for {corner rules} $corners {
    set spef $base_parasitics/$corner.spef
    if {![file exists $spef]} {
        error "$spef is missing: run the base revision's sign-off first"
    }
    read_spef -name $corner $spef
}

# A name in the constraints that matches nothing stops the stage, as in
# read_constraints. The mean-arrival helper refuses a second input delay on a
# port that already has one with a reference pin, and it keeps one record for
# the session, so the record is cleared before each mode is read.
proc read_mode {mode files} {
    rename ::sta::sta_warn ::sta::sta_warn_unchecked
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            error "STA-$id $message (constraint matches nothing)"
        }
        ::sta::sta_warn_unchecked $id $message
    }
    if {[namespace exists ::clock_arrival]} {
        set ::clock_arrival::referenced {}
    }
    set failed 0
    foreach sdc $files {
        if {[set failed [catch {read_sdc -mode $mode $sdc} result]]} break
    }
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_unchecked ::sta::sta_warn
    if {$failed} {
        error "reading $sdc: $result"
    }
}

dict for {mode files} $modes {
    set_mode $mode
    dict for {corner rules} $corners {
        define_scene ${mode}_$corner -mode $mode -spef $corner \
            -liberty [concat $cell_libs/sky130_fd_sc_hd__$corner.lib $::env(ADDITIONAL_LIBS)]
    }
    read_mode $mode $files
}

# Every driver without parasitics must be one that drives nothing, or the
# parasitics belong to another database.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set block [ord::get_db_block]
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
        error "$name drives a net without base parasitics ($base_parasitics)"
    }
}

# ------------------------------------------------------------------------------
# Wire estimate
# ------------------------------------------------------------------------------
# New and changed nets are estimated from their Steiner trees with the wire
# RC that the flow fitted to the sign-off extraction. The fit is given for the
# flow's slow and fast corners. Each applies to the scenes of its corner in
# both modes, and the typical corner takes the slow fit.
source $::env(PLATFORM_DIR)/setRC.tcl
set fitted_corners {slow {ss_100C_1v60 tt_025C_1v80} fast {ff_n40C_1v95}}
set fit [open flow/layer_rc.tcl]
foreach line [split [read $fit] \n] {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+-corner\s+(\S+)\s+(.*)$} $line match command corner arguments]} continue
    foreach target [dict get $fitted_corners $corner] {
        foreach mode [dict keys $modes] {
            $command -corner ${mode}_$target {*}$arguments
        }
    }
}
close $fit
foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The changed nets are routed globally against the base's stored routes
# with every track available, as the base's repair rounds route theirs. With
# 20% of met1 and met2 held back, the stored routes overfilled the logic
# area and the router sent changed nets round it: on the committed chain's
# database (run C17) u_search.held_now[57], three pins within 115 um, was
# routed through the south edge band at 0.58 pF against 0.03 pF on the
# base, and setup at ss read -7.1 ns.

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
proc report_scenes {title file} {
    set channel [open $file a]
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        set line [format "%-10s %-20s  setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" $title $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        puts $line
        puts $channel $line
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 100000 -no_line_splits
    set text [sta::redirect_string_end]
    set line [format "%-10s pins over a slew, capacitance or fanout limit: %d" $title \
        [regexp -all {\(VIOLATED\)} $text]]
    puts $line
    puts $channel $line
    close $channel
}

# Worst setup slack of every endpoint over all modes and corners
proc endpoint_slacks {} {
    set slacks [dict create]
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
        set pin  [get_full_name [$end pin]]
        set time [sta::time_sta_ui [$end slack]]
        if {![dict exists $slacks $pin] || [dict get $slacks $pin] > $time} {
            dict set slacks $pin $time
        }
    }
    return $slacks
}

# Nets of the pins over a slew or capacitance limit
proc electrical_nets {} {
    set nets [dict create]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -max_count 100000 -no_line_splits
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line match name]} continue
        set pin [get_pins -quiet $name]
        set term [expr {[llength $pin] ? [sta::sta_to_db_pin $pin] : [[ord::get_db_block] findBTerm $name]}]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            dict set nets [[$term getNet] getName] [$term getNet]
        }
    }
    return $nets
}

# Nets that repair_design leaves over a limit get a larger driver, up to
# three sizes, and where the driver has no larger size their loads are
# grouped in squares of 100 um, each group behind a buf_4. On the repaired
# base of run R19, repair_design left 382 pins over 1.0 ns, 307 of them the
# scan enable pins behind buf_2 fan-out buffers (place30468 reached
# 1.17 ns with 12 loads); a larger driver brought them to 19.
proc next_size {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master match family drive]} { return "" }
    set best ""
    foreach cell [get_lib_cells -quiet ${family}_*] {
        set name [get_name $cell]
        if {![regexp "^${family}_(\[0-9\]+)\$" $name match size] || $size <= $drive} continue
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {!$barred && ($best eq "" || $size < $best_size)} {
            set best      $name
            set best_size $size
        }
    }
    return $best
}

proc repair_left_nets {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set square [expr {100 * $dbu}]
    set resized 0
    set split   0
    for {set step 1} {$step <= 4} {incr step} {
        set changed 0
        dict for {name net} [electrical_nets] {
            if {[$net getSigType] eq "CLOCK"} continue
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver      [$iterm getInst]
                    set driver_term $iterm
                }
            }
            if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
            set larger [next_size [[$driver getMaster] getName]]
            if {$larger ne "" && $step <= 3} {
                replace_cell [$driver getName] $larger
                incr resized
                incr changed
                continue
            }
            if {$step < 4} continue
            set groups [dict create]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                dict lappend groups "[expr {$x / $square}],[expr {$y / $square}]" [list $iterm $x $y]
            }
            # A net whose loads all lie in one square gets a buffer halfway
            # between its driver and their centre. On IT10's first round,
            # low_port0_data[38] (a nor2_8 driving one SRAM input buffer
            # 460 um away) read 1.01 ns on the extraction.
            if {[dict size $groups] < 2} {
                set pins {}
                set sx 0
                set sy 0
                foreach load [lindex [dict values $groups] 0] {
                    lassign $load iterm x y
                    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    incr sx $x
                    incr sy $y
                }
                set count [llength $pins]
                if {!$count} continue
                lassign [$driver_term getAvgXY] found dx dy
                set cx [expr {$sx / double($count)}]
                set cy [expr {$sy / double($count)}]
                if {abs($cx - $dx) + abs($cy - $dy) < $square} continue
                insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_4 \
                    -location [list [expr {($cx + $dx) / 2.0 / $dbu}] [expr {($cy + $dy) / 2.0 / $dbu}]] \
                    -buffer_name eco_split -net_name eco_split_net
                incr split
                incr changed
                continue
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
                set count [llength $group]
                insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_4 \
                    -location [list [expr {$sx / double($count) / $dbu}] [expr {$sy / double($count) / $dbu}]] \
                    -buffer_name eco_split -net_name eco_split_net
                incr split
            }
            incr changed
        }
        if {!$changed && $step < 4} { set step 3 }
    }
    puts "Nets left over a limit: $resized drivers resized, $split buffers added"
}

# Drivers of data nets that the last round's extraction shows over a limit
# get the next larger size, up to three times, judged on that extraction:
# the extracted wire stays on the net when only its driver changes. The
# repair of the next round estimates every net from its Steiner tree, and on
# run IT13 seven such nets read under the limit there (net26145, a buf_4
# with 0.25 pF of routed wire, 1.42 ns on the extraction) and were left over
# it after the last round. On IT13's routed database this step cleared all
# seven with 12 larger drivers (probe on its sign-off extraction).
proc resize_routed_drivers {} {
    set resized 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set changed 0
        dict for {name net} [electrical_nets] {
            if {[$net getSigType] eq "CLOCK"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                set larger [next_size [[$inst getMaster] getName]]
                if {$larger ne ""} {
                    replace_cell [$inst getName] $larger
                    incr changed
                }
            }
        }
        incr resized $changed
        if {!$changed} break
    }
    puts "Drivers of nets over a limit on the extraction: $resized resized, [dict size [electrical_nets]] nets left over a limit"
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

set summary $reports/timing.rpt
file delete $summary
report_scenes base $summary
set base_slacks [endpoint_slacks]
report_check_types -max_slew -max_capacitance -violators -max_count 100000 > $reports/electrical_base.rpt
set base_antennas [antenna_nets $reports/antennas_base.rpt]
puts "Base: [dict size $base_antennas] nets over the antenna ratio"

# Master, place and orientation of every cell and macro before the ECO
remove_fillers
set before [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
    set place [list [$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $place
        continue
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}$place]
}

# ------------------------------------------------------------------------------
# Tap reach
# ------------------------------------------------------------------------------
# A cell must lie within 15 um of a tap along both of its wells, and a row
# shares one well with each neighbour. Stretches of row whose centre lies
# over 14 um from the taps of either well, less the cells already there, get
# a placement blockage while the ECO places cells, so new cells go where
# rows have taps within reach.
set dbu       [$block getDbUnitsPerMicron]
set tap_reach [expr {14 * $dbu}]
set tap_rows  [dict create]
set occupied  [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        dict lappend tap_rows [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}

proc out_of_reach {taps x0 x1 reach} {
    set gaps {}
    set from $x0
    foreach tap [lsort -integer $taps] {
        if {$tap - $reach > $from} {
            lappend gaps [list $from [expr {min($x1, $tap - $reach)}]]
        }
        set from [expr {max($from, $tap + $reach)}]
    }
    if {$from < $x1} {
        lappend gaps [list $from $x1]
    }
    return $gaps
}

proc free_parts {gap cells} {
    lassign $gap from x1
    set parts {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell c0 c1
        if {$c1 <= $from || $c0 >= $x1} continue
        if {$c0 > $from} {
            lappend parts [list $from $c0]
        }
        set from [expr {max($from, $c1)}]
    }
    if {$from < $x1} {
        lappend parts [list $from $x1]
    }
    return $parts
}

set blockages {}
foreach row [$block getRows] {
    set box   [$row getBBox]
    set y0    [$box yMin]
    set y1    [$box yMax]
    set own   [expr {[dict exists $tap_rows $y0] ? [dict get $tap_rows $y0] : {}}]
    set cells [expr {[dict exists $occupied $y0] ? [dict get $occupied $y0] : {}}]
    foreach neighbour [list [expr {2 * $y0 - $y1}] $y1] {
        set taps $own
        if {[dict exists $tap_rows $neighbour]} {
            lappend taps {*}[dict get $tap_rows $neighbour]
        }
        foreach gap [out_of_reach $taps [$box xMin] [$box xMax] $tap_reach] {
            foreach part [free_parts $gap $cells] {
                lassign $part x0 x1
                lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
            }
        }
    }
}
puts "Tap reach: [llength $blockages] row stretches blocked"

# ------------------------------------------------------------------------------
# Procedures of a round
# ------------------------------------------------------------------------------
# Cells that a step must not move are locked around its legalization.
proc lock_cells {keep} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {$keep eq "all" || ([dict exists $keep $name] && [lindex [dict get $keep $name] 0] eq [[$inst getMaster] getName])} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# repair_timing takes the parasitics of a routed design as extracted and
# estimates no net that it changes, so the routed state is hidden from it.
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

# Setup is repaired only where the ECO made it worse: below zero at an
# endpoint that the base meets, and below the base's own slack by more than
# the tolerance at one that the base misses. The base's own misses are left
# alone. Each data cell on such an endpoint's worst path is tried at the
# larger sizes of its family, and a size is kept only where the endpoint
# gains. The resizer's own single-endpoint repair crashes in its buffering
# move here.
proc worsened {slacks tolerance} {
    set found [dict create]
    dict for {pin slack} $slacks {
        if {![dict exists $::base_slacks $pin]} continue
        set base [dict get $::base_slacks $pin]
        if {($base >= 0 && $slack < 0) || ($base < 0 && $slack < $base - $tolerance)} {
            dict set found $pin $slack
        }
    }
    return $found
}

# Cells added, resized or moved against the base, as sign-off counts them
# (antenna diodes, taps, fill and decap aside), and the standard cells placed
proc touched_cells {} {
    set placed  0
    set touched 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {__(fill|tapvpwrvgnd|decap)_} $master]} continue
        incr placed
        set name [$inst getName]
        if {![dict exists $::before $name]} {
            if {![string match *__diode_* $master]} { incr touched }
            continue
        }
        lassign [dict get $::before $name] old_master location orient
        if {$old_master ne $master} { incr touched }
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr touched }
    }
    list $touched $placed
}

# The worst losses are repaired first, and the repair stops where the cells
# that it resizes would take the ECO past its share of the standard cells.
# A resized cell is counted as moved too, since legalization often moves it.
proc repair_worsened {tolerance} {
    lassign [touched_cells] touched placed
    set budget [expr {int($::cell_share * $placed) - $touched}]
    set losses {}
    dict for {pin slack} [worsened [endpoint_slacks] $tolerance] {
        lappend losses [list $pin $slack [expr {[dict get $::base_slacks $pin] - $slack}]]
    }
    set worse 0
    foreach loss [lsort -real -decreasing -index 2 $losses] {
        lassign $loss pin slack
        set base   [dict get $::base_slacks $pin]
        set target [expr {$base >= 0 ? 0.0 : $base - $tolerance}]
        set found  $slack
        set end    [get_pins -quiet $pin]
        if {![llength $end]} continue
        set path   [[lindex [sta::find_timing_paths -to $end -path_delay max] 0] path]
        incr worse
        foreach stage [$path pins] {
            if {$slack >= $target || $budget < 2} break
            if {[get_property $stage direction] ne "output" || [$stage is_top_level_port] || [sta::is_clock $stage]} continue
            set inst [$stage instance]
            if {![regexp {^(sky130_fd_sc_hd__.*)_([0-9]+)$} [get_name [$inst liberty_cell]] match family drive]} continue
            set sizes {}
            foreach cell [get_lib_cells */${family}_*] {
                regexp {_([0-9]+)$} [get_name $cell] match size
                if {$size > $drive} {
                    dict set sizes $size [get_name $cell]
                }
            }
            set original [get_name [$inst liberty_cell]]
            set kept     $original
            foreach size [lsort -integer [dict keys $sizes]] {
                replace_cell $inst [dict get $sizes $size]
                set now [get_property $end slack_max]
                if {$now > $slack + 0.001} {
                    set slack $now
                    set kept  [dict get $sizes $size]
                }
            }
            replace_cell $inst $kept
            set name [[sta::sta_to_db_inst $inst] getName]
            if {$kept ne $original && [dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq $original} {
                incr budget -2
            }
        }
        puts [format "Setup at %s: base %.3f ns, ECO %.3f ns, repaired %.3f ns" $pin $base $found $slack]
    }
    puts "Endpoints that the ECO made worse: $worse, cells left in the ECO's share: $budget"
}

# A diode beside each gate pin over the antenna ratio on the given nets
proc insert_diodes {report nets} {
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
        set diode [odb::dbInst_create $block $master ECO_ANTENNA_[incr ::diodes_inserted]]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect [$iterm getNet]
        incr inserted
    }
    puts "Diodes inserted: $inserted"
}

# The router can stop on a pin of an untouched net that has lost its access
# point (DRT-1231). That net loses its wires too, and the router starts again.
# A new session's router does not take the saved wires as they were routed:
# on the base's database it stopped on pins of cells that the ECO had not
# touched, and then stayed at 17,011 violations (run IT4 on the committed
# chain's database C15), as a sizing ECO of the base did at 2,055 (run
# R16e). The first detailed route of the session therefore routes every
# signal net again from its guides, as the base's repair rounds do; later
# ones, in the same session, route only the changed nets. The wires are
# removed before the first global route, because a new session's global
# router takes stored wires as blockages and not as usage: on the base's
# detailed route (run R17d) met1 and met2 kept 574,000 and 531,000 of
# 880,000 and 813,000 tracks, the logic area read as full (GRT-0115), and
# changed nets were routed round it.
set ::routed_in_session 0
proc route_changed {} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {Pin (\S+) does not have access point} $log match pin]} {
            error $message
        }
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $name]]
        }
        if {$inst eq "NULL"} {
            error $message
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

# Against the stored routes of every other net, the global router finds the
# gcells of the search area full and routes changed nets round it. On the
# second round of run IT11, u_search.held_now[299], three pins within 99 um,
# got guides whose box measured 538 um across and reached 317 um north of
# its pins. A changed net whose guides span more than twice its pins plus
# four gcells gets one guide over its pins' box, one gcell wider, on each
# routing layer instead, and the detailed router finds its tracks there.
proc open_guides {nets} {
    set block  [ord::get_db_block]
    set tech   [[ord::get_db] getTech]
    set dbu    [$block getDbUnitsPerMicron]
    set gcell  [expr {int(6.9 * $dbu)}]
    set layers {}
    foreach name {met1 met2 met3 met4} {
        lappend layers [$tech findLayer $name]
    }
    set opened 0
    dict for {name net} $nets {
        if {[$net getSigType] eq "CLOCK"} continue
        set guides [$net getGuides]
        if {![llength $guides]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} continue
        set x0 [tcl::mathfunc::min {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set x1 [tcl::mathfunc::max {*}$xs]
        set y1 [tcl::mathfunc::max {*}$ys]
        set gx0 $x0
        set gy0 $y0
        set gx1 $x1
        set gy1 $y1
        foreach guide $guides {
            set box [$guide getBox]
            set gx0 [expr {min($gx0, [$box xMin])}]
            set gy0 [expr {min($gy0, [$box yMin])}]
            set gx1 [expr {max($gx1, [$box xMax])}]
            set gy1 [expr {max($gy1, [$box yMax])}]
        }
        if {($gx1 - $gx0) + ($gy1 - $gy0) <= 2 * (($x1 - $x0) + ($y1 - $y0)) + 4 * $gcell} continue

        set pin_guides {}
        foreach guide $guides {
            if {[$guide isConnectedToTerm]} {
                set box [$guide getBox]
                lappend pin_guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        $net clearGuides
        foreach pin_guide $pin_guides {
            lassign $pin_guide layer via bx0 by0 bx1 by1
            set box [odb::Rect]
            $box init $bx0 $by0 $bx1 $by1
            odb::dbGuide_create $net $layer $via $box 0
        }
        set box [odb::Rect]
        $box init [expr {($x0 / $gcell - 1) * $gcell}] [expr {($y0 / $gcell - 1) * $gcell}] \
                  [expr {($x1 / $gcell + 2) * $gcell}] [expr {($y1 / $gcell + 2) * $gcell}]
        foreach layer $layers upper [lrange $layers 1 end] {
            odb::dbGuide_create $net $layer $layer $box 0
            if {$upper ne ""} {
                odb::dbGuide_create $net $layer $upper $box 0
            }
        }
        incr opened
        puts [format "Guides opened: %s, pins %.0f um, guides %.0f um" $name \
            [expr {(($x1 - $x0) + ($y1 - $y0)) / double($dbu)}] [expr {(($gx1 - $gx0) + ($gy1 - $gy0)) / double($dbu)}]]
    }
    puts "Changed nets given open guides: $opened"
}

# Parasitics of a routed round, extracted as sign-off extracts them and read
# in place of the estimates. Extraction rewrites the wires without the
# router's patches, so it runs on a copy of the database in a session of its
# own.
proc extract_round {round} {
    set folder $::reports/round$round
    file mkdir $folder
    write_db $folder/routed.odb
    set rules {}
    dict for {corner file} $::corners {
        lappend rules $corner $::rules_dir/$file
    }
    set ::env(ROUND_DB)    $folder/routed.odb
    set ::env(ROUND_DIR)   $folder
    set ::env(ROUND_RULES) $rules
    exec openroad -exit -no_splash -threads $::env(THREADS) eco/extract.tcl >& $folder/extract.log
    dict for {corner file} $::corners {
        read_spef -name $corner $folder/$corner.spef
    }
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
# A round repairs on the parasitics it has, legalizes the new and resized
# cells, routes the changed nets and extracts them. Up to three more rounds
# repair what the extraction still shows. On run IT13 the third round still
# left 8 nets over a limit.
set slew_margin      5
set hold_margin      {0.04 0.03 0.03 0.03}
set setup_tolerance  0.10
set cell_share       0.029
set diodes_inserted  0

for {set round 1} {$round <= 4} {incr round} {
    set start [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    # Nets over a limit on the last round's extraction get larger drivers
    # before the estimate replaces that extraction.
    if {$round > 1} {
        resize_routed_drivers
    }

    # The last round's detours are routed again, so they are judged by their
    # estimate rather than their detour.
    est::set_parasitics_src placement
    if {$round > 1} {
        dict for {name net} $detours {
            if {[$block findNet $name] ne "NULL"} {
                est::estimate_parasitic_net [get_nets $name]
            }
        }
        sta::delays_invalid
    }

    # Repair
    if {!$::routed_in_session} {
        set cleared 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        puts "First route of the session: every signal net routed again ($cleared nets)"
        set ::routed_in_session 1
    }
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_utilization $::env(MAX_UTILIZATION)
    repair_left_nets
    set hold_args [list -hold -hold_margin [lindex $hold_margin $round-1] -max_utilization $::env(MAX_UTILIZATION)]
    repair_timing_estimated {*}$hold_args

    # Where the base misses setup at an endpoint that misses hold, the hold
    # repair is allowed to cost setup, and the setup repair then wins back
    # what it can.
    repair_timing_estimated {*}$hold_args -allow_setup_violations
    repair_worsened $setup_tolerance
    repair_timing_estimated {*}$hold_args
    report_scenes "round$round" $summary

    # Nets still over a limit that no repair changed are routed again, since
    # their routes (up to four times their bounding box on the base) cause it,
    # and so are the last round's detours.
    set unchanged_nets [dict create]
    dict for {name net} [electrical_nets] {
        set touched 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $start [$inst getName]]
                || [lindex [dict get $start [$inst getName]] 0] ne [[$inst getMaster] getName]} {
                set touched 1
            }
        }
        if {!$touched && ![$net isSpecial]} {
            dict set unchanged_nets $name $net
        }
    }
    if {$round > 1} {
        dict for {name net} $detours {
            if {[$block findNet $name] ne "NULL"} {
                dict set unchanged_nets $name $net
            }
        }
    }
    puts "Round $round: [dict size $unchanged_nets] nets that no repair changed are routed again"

    # Legalization
    # Cells that this round left as they were are locked, so only new and
    # resized cells move.
    # The padding keeps new cells off the tie cells, and is taken off for
    # the check: on run R20 two tie cells at the east edge (_87343__29453,
    # _87344__29454) abut antenna diodes that the base's antenna repair
    # placed, which the check reports although DRC passes there.
    set locked [lock_cells $start]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    unlock $locked
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose

    set changed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![dict exists $start $name]
            || [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend changed $inst
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    est::estimate_parasitic_net [get_nets [$net getName]]
                }
            }
        }
    }
    sta::delays_invalid
    report_scenes "round$round/placed" $summary

    # Routing of the changed nets
    set rerouted $unchanged_nets
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set rerouted [$net getName] $net
            }
        }
    }
    set estimated [dict create]
    dict for {name net} $rerouted {
        dict set estimated $name [[get_nets $name] capacitance [sta::find_scene [lindex [sta::scenes] 0]] max]
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Round $round: [llength $changed] cells changed, [dict size $rerouted] nets routed again"
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_$round.rpt
    open_guides $rerouted
    global_connect
    route_changed

    # Rerouted long nets can break the antenna rule again. Only nets that
    # the base meets get diodes, one at each gate over the ratio and round,
    # and clock nets get none, since the clock tree is frozen.
    # repair_antennas treats the base's own violators too, and with their
    # thousand diodes its global route crashed (GRT-0183) after dropping the
    # clock trunk's wide-wire rule.
    for {set antenna_round 0} {$antenna_round < 3} {incr antenna_round} {
        set report $reports/antennas_${round}_$antenna_round.rpt
        set new_antennas [dict filter [dict remove [antenna_nets $report] {*}[dict keys $base_antennas]] \
                              script {name x} {expr {[set net [$block findNet $name]] eq "NULL" || [$net getSigType] ne "CLOCK"}}]
        puts "Antenna round $antenna_round: [dict size $new_antennas] signal nets over the ratio that the base meets"
        if {![dict size $new_antennas]} break
        global_route -start_incremental
        set locked [lock_cells all]
        insert_diodes $report $new_antennas
        detailed_placement
        unlock $locked
        dict for {name x} $new_antennas {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        # Each route names its own congestion report: without the option
        # the router wrote this one into the working folder under a stale
        # name (run IT13).
        global_route -end_incremental -allow_congestion \
            -congestion_report_file $reports/congestion_${round}_$antenna_round.rpt
        global_connect
        route_changed
    }
    global_connect

    extract_round $round
    report_scenes "round$round/routed" $summary

    # A changed net that the router took well round its estimate is routed
    # again in the next round.
    set detours [dict create]
    dict for {name cap} $estimated {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set routed [[get_nets $name] capacitance [sta::find_scene [lindex [sta::scenes] 0]] max]
        if {$routed > 2 * $cap + 0.02e-12} {
            dict set detours $name $net
        }
    }
    puts "Round $round: [dict size $detours] changed nets routed at over twice their estimate"

    set holds_met 1
    foreach name [sta::scenes] {
        if {[sta::worst_slack_scene [sta::find_scene $name] min] < 0} {
            set holds_met 0
        }
    }
    set worse [dict size [worsened [endpoint_slacks] $setup_tolerance]]
    set over [dict size [electrical_nets]]
    puts "Round $round routed: $over nets over a limit, $worse endpoints worse than the base, hold met: $holds_met"
    if {!$over && !$worse && $holds_met} break
}

foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
if {![design_is_routed]} {
    error "some nets are left unrouted"
}

# Macro placement is frozen.
dict for {name place} $macros {
    set inst [$block findInst $name]
    if {[list [$inst getLocation] [$inst getOrient]] ne $place} {
        error "macro $name moved in the ECO"
    }
}
save_stage $::env(STAGE_OUT)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Cells are counted as sign-off counts them: taps, fill, decap and antenna
# diodes are not logic, and a resized cell that also moved counts twice.
set placed  0
set added   0
set diodes  0
set resized 0
set moved   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} continue
    incr placed
    set name [$inst getName]
    if {![dict exists $before $name]} {
        if {[string match *__diode_* [$master getName]]} { incr diodes } else { incr added }
        continue
    }
    lassign [dict get $before $name] old_master location orient
    if {$old_master ne [$master getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
set line [format "ECO cells: %d placed, %d added, %d resized, %d moved (%.2f%%), %d antenna diodes" \
    $placed $added $resized $moved [expr {100.0 * ($added + $resized + $moved) / $placed}] $diodes]
puts $line
set channel [open $summary a]
puts $channel $line
close $channel
report_check_types -max_slew -max_capacitance -violators -max_count 100000 > $reports/electrical.rpt
puts "Router violations: [drt::detailed_route_num_drvs]"
