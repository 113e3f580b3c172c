# ==============================================================================
# cts.tcl  Clock trunk, clock trees and post-tree timing repair
# ==============================================================================

source flow/scripts/util.tcl
# Hold from the scan inputs is repaired with the rest (see the functional
# constraints): run R9 missed hold in shift by 0.076 ns at ff from scan_in[5]
# to the core reset synchronizer's first stage, where the chain starts
# beside its port.
set ::scan_input_hold 1
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The probe buffers carry their output up to met5, where it shorts the power
# straps, so any that placement left are swapped for a plain buffer.
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__probe* [[$inst getMaster] getName]]} {
        replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__buf_8
    }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc port_x {port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc output_net {inst} {
    get_nets -of_objects [get_pins [get_full_name $inst]/X]
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Center band between the macro rows, and the gap of the north row under the
# clock pin
set macros       {}
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}

set clock_x  [expr {round([port_x clk] * $dbu)}]
set gap_west [$core xMin]
set gap_east [$core xMax]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] < $north_bottom} continue
    if {[$box xMax] <= $clock_x} { set gap_west [expr {max($gap_west, [$box xMax])}] }
    if {[$box xMin] >= $clock_x} { set gap_east [expr {min($gap_east, [$box xMin])}] }
}

set trunk_x [microns [expr {($gap_west + $gap_east) / 2}]]
set root_y  [microns [expr {[$core yMax] - 4 * $dbu}]]
set mouth_y [microns [expr {$north_bottom - ($::env(MACRO_HALO) + 10) * $dbu}]]
puts [format "Clock trunk at x %.1f um, from %.1f um down to %.1f um" $trunk_x $root_y $mouth_y]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# Clock nets route on met3 and met4 only, so they are estimated with those
# layers' fitted RC rather than the average over all signal nets.
foreach corner {slow fast} {
    set_wire_rc -clock -layers {met3 met4} -corner $corner
}

create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}

set root [insert_buffer -net [get_nets clk] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list $trunk_x $root_y] -buffer_name clk_root -net_name clk_trunk]
set trunk [output_net $root]

set registers {}
set gates     {}
set srams     {}
set gated     {}
foreach pin [get_pins -of_objects $trunk -filter "direction == input"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend srams $pin
    } elseif {[[$inst getMaster] getName] in {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}} {
        lappend gates $pin
        lappend gated [[[$inst findITerm GCLK] getNet] getName]
    } else {
        lappend registers $pin
    }
}
puts "Trunk sinks: [llength $registers] registers, [llength $gates] clock gates, [llength $srams] SRAM clock pins"

# One tap for each tree, side by side at the trunk's end
set taps {}
foreach {name pins offset} [list registers $registers -8 gates $gates 0 srams $srams 8] {
    lappend taps [insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -location [list [expr {$trunk_x + $offset}] $mouth_y] -buffer_name clk_tap_$name -net_name clk_$name]
}
lassign $taps register_tap gate_tap sram_tap

# The tree builder skips a net whose driver is a clock buffer that the
# resizer made, so the taps are marked as netlist cells. It also moves each
# tap to the root of its tree, so their places are kept to restore.
set tap_places {}
foreach tap $taps {
    set inst [sta::sta_to_db_inst $tap]
    $inst setSourceType NETLIST
    lappend tap_places $inst [$inst getLocation]
}
foreach inst [concat [list $root] $taps] {
    set net [output_net $inst]
    [sta::sta_to_db_net $net] setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [get_full_name $net]
}

# ------------------------------------------------------------------------------
# Reference clock
# ------------------------------------------------------------------------------
# A root buffer at the pin, and leaves of at most 12 sinks each for the
# timebase in the center band and the reset synchronizer in the outer band
# beside the pin. A single leaf for the 34 timebase registers gave 154 ps of
# slew at the typical corner after global routing.
set ref_root [insert_buffer -net [get_nets ref_clk] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -location [list [port_x ref_clk] $root_y] -buffer_name ref_clk_root -net_name ref_clk_tree]
[sta::sta_to_db_net [output_net $ref_root]] setSigType CLOCK

set ref_groups {}
foreach pin [get_pins -of_objects [output_net $ref_root] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    dict lappend ref_groups [expr {$y > $north_bottom ? "outer" : "center"}] [list $pin $x $y]
}
dict for {group sinks} $ref_groups {
    set sinks  [lsort -integer -index 1 $sinks]
    set leaves [expr {([llength $sinks] + 11) / 12}]
    set size   [expr {([llength $sinks] + $leaves - 1) / $leaves}]
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
        set pins {}
        set x 0.0
        set y 0.0
        foreach sink [lrange $sinks $first [expr {$first + $size - 1}]] {
            lappend pins [lindex $sink 0]
            set x [expr {$x + [lindex $sink 1]}]
            set y [expr {$y + [lindex $sink 2]}]
        }
        set leaf [insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
            -location [list [microns [expr {$x / [llength $pins]}]] [microns [expr {$y / [llength $pins]}]]] \
            -buffer_name ref_clk_leaf_$group -net_name ref_clk_$group]
        [sta::sta_to_db_net [output_net $leaf]] setSigType CLOCK
    }
    puts "Reference clock leaves for the $group sinks: $leaves for [llength $sinks] pins"
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The nets behind the clock gates are listed too, since the builder makes no
# tree for an unlisted net.
set tree_nets {}
foreach tap $taps {
    lappend tree_nets [get_full_name [output_net $tap]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join [concat $tree_nets $gated] " "] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 50 \
    -no_insertion_delay -apply_ndr none -repair_clock_nets

foreach {inst place} $tap_places {
    $inst setLocation {*}$place
}

# The gate and SRAM trees are two and three levels shallower than the
# register tree. A gated register sees the clock through its gate and the
# gate's own tree, about three buffer stages at the slow corner, and each
# SRAM pin gets a buffer of its own below. Both taps are taken out, so that
# these trees hang straight off the trunk and their registers and pins come
# near the register mean. Each tap is removed alone, since remove_buffers
# strips every buffer of the design when its argument matches nothing.
foreach tap [list $gate_tap $sram_tap] {
    remove_buffers [get_cells [get_full_name $tap]]
}

# ------------------------------------------------------------------------------
# Sinks left on branch nets
# ------------------------------------------------------------------------------
# The builder leaves a cluster of one register on the branch net above it,
# where the slew is that of a long wire. Each such register gets a leaf
# buffer of its own beside it. Dummy loads have no output net and are not
# branches.
set lone 0
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set branch 0
    foreach other [[$iterm getNet] getITerms] {
        set output [[$other getInst] findITerm X]
        if {[$other isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            set branch 1
            break
        }
    }
    if {!$branch} continue
    lassign [$iterm getAvgXY] found x y
    set leaf [insert_buffer -load_pins [list $pin] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
        -location [list [microns $x] [microns $y]] -buffer_name clkbuf_lone -net_name clknet_lone]
    [sta::sta_to_db_net [output_net $leaf]] setSigType CLOCK
    incr lone
}
puts "Leaf buffers for lone registers: $lone"

# ------------------------------------------------------------------------------
# Long leaves
# ------------------------------------------------------------------------------
# Sign-off holds register clock pins to 150 ps at tt. With the placement
# spread at a density of 0.35 (run R13), the leaves behind four entry clock
# gates of the head write buffer drove 12 registers scattered over about
# 400 um: 0.23 to 0.27 ns at ss at this point, 153 to 164 ps at tt after
# routing, while every leaf at or under 0.23 ns here stayed within 150 ps.
# Halving such a leaf along its longer side left each half as spread (0.29 ns
# at ss). The registers of each leaf over 0.20 ns at ss are therefore grouped
# by place instead: from the westmost register left, every register within
# 60 um of it, six at most, goes behind a buffer of its own at their center.
# In run R14 (a limit of 0.20 ns) this took the worst register clock pin at
# ss here from 0.268 to 0.196 ns, and its sign-off met the clock transition
# at tt (worst 131 ps, against 164 ps on R13). The limit is
# CTS_LEAF_SLEW_LIMIT (ns at ss, 0.20 by default); empty turns the step off.
set leaf_slew_limit ""
if {[info exists ::env(CTS_LEAF_SLEW_LIMIT)]} {
    set leaf_slew_limit $::env(CTS_LEAF_SLEW_LIMIT)
}
set leaf_reach [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set long_leaves [dict create]
set leaf_pins {}
if {$leaf_slew_limit ne ""} {
    estimate_parasitics -placement
    set leaf_pins [all_registers -clock_pins]
}
foreach pin $leaf_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] <= $leaf_slew_limit} continue
    dict set long_leaves [[$iterm getNet] getName] [$iterm getNet]
}
set groups 0
dict for {name net} $long_leaves {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
    set sinks [lsort -integer -index 1 $sinks]
    while {[llength $sinks]} {
        lassign [lindex $sinks 0] first x0 y0
        set group {}
        set rest {}
        foreach sink $sinks {
            set distance [expr {abs([lindex $sink 1] - $x0) + abs([lindex $sink 2] - $y0)}]
            if {[llength $group] < 6 && $distance <= $leaf_reach} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        set sinks $rest
        set pins {}
        set x 0.0
        set y 0.0
        foreach sink $group {
            lappend pins [get_pins [lindex $sink 0]]
            set x [expr {$x + [lindex $sink 1]}]
            set y [expr {$y + [lindex $sink 2]}]
        }
        set leaf [insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
            -location [list [microns [expr {$x / [llength $group]}]] [microns [expr {$y / [llength $group]}]]] \
            -buffer_name clkbuf_group -net_name clknet_group]
        [sta::sta_to_db_net [output_net $leaf]] setSigType CLOCK
        incr groups
    }
}
puts "Long leaves: [dict size $long_leaves], their registers put behind $groups buffers"

# ------------------------------------------------------------------------------
# Clock gate leaves
# ------------------------------------------------------------------------------
# The gate tree ends in eight leaves for about 80 clock gates spread over the
# core. On run R20 one clkbuf_16 drove nine gates from the south to the north
# macro row, and their clock pins read 1.47 to 1.49 ns at ss after routing,
# against the base's 1.5 ns and the stepping's 1.0 ns; on run R22's tree the
# worst gate pin estimates 0.90 ns at this point. A leaf with a gate clock
# pin over CTS_GATE_SLEW_LIMIT (ns at ss on this estimate, empty turns the
# step off) has its gates grouped by place (within 150 um, six at most), and
# each group more than 250 um from the leaf's driver goes behind a clkbuf_8
# halfway between the two, kept inside the band that holds the driver, so
# that the long wire is cut in two. The step runs again on the new nets, at
# most three times.
set gate_slew_limit ""
if {[info exists ::env(CTS_GATE_SLEW_LIMIT)]} {
    set gate_slew_limit $::env(CTS_GATE_SLEW_LIMIT)
}
set gate_masters {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}

# Bands between the macro rows: the center band, and the outer bands between
# each row and the core edge
set south_top [$core yMin]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
}
set band_margin [expr {($::env(MACRO_HALO) + 10) * $dbu}]
proc band_of {y} {
    if {$y >= $::north_bottom} { return [list $::north_bottom [$::core yMax]] }
    if {$y <= $::south_top}    { return [list [$::core yMin] $::south_top] }
    return [list [expr {$::south_top + $::band_margin}] [expr {$::north_bottom - $::band_margin}]]
}

proc gate_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::gate_masters} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}

proc worst_gate_slew {} {
    set worst 0.0
    foreach pin [gate_clock_pins] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set gate_buffers 0
set gate_reach [expr {150 * $dbu}]
set gate_near  [expr {250 * $dbu}]
if {$gate_slew_limit ne ""} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        estimate_parasitics -placement
        set long_gate_leaves [dict create]
        foreach pin [gate_clock_pins] {
            if {[get_property $pin slew_max] <= $gate_slew_limit} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            dict set long_gate_leaves [$net getName] $net
        }
        puts [format "Clock gate leaves, pass %d: worst gate clock pin %.3f ns, %d leaves over %.2f ns" \
            $pass [worst_gate_slew] [dict size $long_gate_leaves] $gate_slew_limit]
        if {![dict size $long_gate_leaves]} break
        dict for {name net} $long_gate_leaves {
            set driver_x ""
            set sinks {}
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] found x y
                if {[$iterm isOutputSignal]} {
                    lassign [list $x $y] driver_x driver_y
                } elseif {[[[$iterm getInst] getMaster] getName] in $gate_masters} {
                    lappend sinks [list "[[$iterm getInst] getName]/CLK" $x $y]
                }
            }
            if {$driver_x eq ""} {
                error "clock gate leaf $name has no driver"
            }
            set sinks [lsort -integer -index 1 $sinks]
            while {[llength $sinks]} {
                lassign [lindex $sinks 0] first x0 y0
                set group {}
                set rest {}
                foreach sink $sinks {
                    set distance [expr {abs([lindex $sink 1] - $x0) + abs([lindex $sink 2] - $y0)}]
                    if {[llength $group] < 6 && $distance <= $gate_reach} {
                        lappend group $sink
                    } else {
                        lappend rest $sink
                    }
                }
                set sinks $rest
                set pins {}
                set x 0.0
                set y 0.0
                foreach sink $group {
                    lappend pins [get_pins [lindex $sink 0]]
                    set x [expr {$x + [lindex $sink 1]}]
                    set y [expr {$y + [lindex $sink 2]}]
                }
                set x [expr {$x / [llength $group]}]
                set y [expr {$y / [llength $group]}]
                if {abs($x - $driver_x) + abs($y - $driver_y) <= $gate_near} continue
                lassign [band_of $driver_y] low high
                set mid_x [expr {($x + $driver_x) / 2.0}]
                set mid_y [expr {min(max(($y + $driver_y) / 2.0, $low), $high)}]
                set buffer [insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
                    -location [list [microns $mid_x] [microns $mid_y]] -buffer_name clkbuf_gate -net_name clknet_gate]
                [sta::sta_to_db_net [output_net $buffer]] setSigType CLOCK
                incr gate_buffers
            }
        }
    }
    estimate_parasitics -placement
    puts [format "Clock gate leaves: %d buffers, worst gate clock pin %.3f ns" $gate_buffers [worst_gate_slew]]
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer halfway from its leaf, since a single
# buffer at the pin left the far ends at a 2.27 ns transition, and a delay
# cell at the pin. The delay clocks the macros after the registers: reads
# have over 4 ns to spare, while the paths into the macros bind. Port 0 of
# u_head_mem, written from the visit's decision, takes a second delay cell.
set sram_delay_cell  sky130_fd_sc_hd__dlygate4sd3_1
set sram_extra_delay {u_head_mem.u_macro/clk0}
foreach name $sram_extra_delay {
    if {$name ni [lmap pin $srams {get_full_name $pin}]} {
        error "$name is not an SRAM clock pin on the trunk"
    }
}
foreach pin $srams {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            lassign [$other getAvgXY] found leaf_x leaf_y
            set x [expr {($x + $leaf_x) / 2.0}]
            set y [expr {($y + $leaf_y) / 2.0}]
        }
    }
    set driver [insert_buffer -load_pins [list $pin] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
        -location [list [microns $x] [microns $y]] -buffer_name clkbuf_sram -net_name clknet_sram]
    [sta::sta_to_db_net [output_net $driver]] setSigType CLOCK
    lassign [$iterm getAvgXY] found x y
    set cells [list $sram_delay_cell]
    if {[get_full_name $pin] in $sram_extra_delay} {
        lappend cells sky130_fd_sc_hd__clkdlybuf4s50_1
    }
    foreach cell $cells {
        set driver [insert_buffer -load_pins [list $pin] -buffer_cell $cell \
            -location [list [microns $x] [microns $y]] -buffer_name clkbuf_sram_pin -net_name clknet_sram_pin]
        [sta::sta_to_db_net [output_net $driver]] setSigType CLOCK
    }
}

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the SDC
# looks up only once the tree is marked built.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
global_connect

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Sign-off holds the port registers' clocks within 0.5 ns of each other, and
# the tree left them 0.54 ns apart, the early ones at the ends of the cluster
# (run R5 at the tree). Each port register more than 0.1 ns before the
# register mean at the slow corner gets a clkbuf_1 of its own beside it,
# which delays it by about 0.3 ns. The group table samples ``in_data``
# itself, and clock gates are left to their trees.
proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

set clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend clock_pins $pin }
}
set total 0.0
foreach pin $clock_pins {
    set total [expr {$total + [late_arrival $pin]}]
}
set register_mean [expr {$total / [llength $clock_pins]}]

set port_registers {}
foreach {side ports} {endpoint {in_valid in_data[*] out_ready} startpoint {in_ready drop_* out_valid out_data[*]}} {
    set direction [expr {$side eq "endpoint" ? "-from" : "-to"}]
    foreach path [find_timing_paths $direction [get_ports $ports] -group_path_count 1000 -endpoint_path_count 1] {
        set inst [[sta::sta_to_db_pin [get_property $path $side]] getInst]
        if {$inst ne "NULL"} { dict set port_registers [$inst getName] 1 }
    }
}
set delayed 0
foreach name [dict keys $port_registers] {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] isBlock] || [string match *dlclkp* [[$inst getMaster] getName]]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    set pin [get_pins $name/CLK]
    if {[late_arrival $pin] >= $register_mean - 0.1} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set driver [insert_buffer -load_pins [list $pin] -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
        -location [list [microns $x] [microns $y]] -buffer_name clkbuf_port -net_name clknet_port]
    [sta::sta_to_db_net [output_net $driver]] setSigType CLOCK
    incr delayed
}
puts [format "Port registers: %d, delayed: %d (register mean %.3f ns)" [dict size $port_registers] $delayed $register_mean]

detailed_placement
estimate_parasitics -placement
report_clock_skew
report_corners

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The hold margin covers the step from estimated to extracted parasitics, and
# most of the 20 ps that the stepping adds to the hold uncertainty.
set hold_margin 0.05

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -max_utilization $::env(MAX_UTILIZATION) -repair_tns 100
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin -max_utilization $::env(MAX_UTILIZATION)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
check_constraints
save_stage $::env(STAGE_OUT)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set reports [file dirname [file dirname $::env(STAGE_OUT)]]/reports/cts
file mkdir $reports
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 3 > $reports/hold_$corner.rpt
}
report_clock_skew > $reports/skew.rpt
report_cts -out_file $reports/tree.rpt
report_corners
report_corners $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
report_design_area > $reports/area.rpt
