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

set reports [file dirname [file dirname $::env(STAGE_OUT)]]/reports/repair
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

repair_design -slew_margin 10 -cap_margin 10 -max_utilization $::env(MAX_UTILIZATION)
repair_timing_estimated -setup -setup_margin $setup_margin -skip_buffer_removal \
    -max_utilization $::env(MAX_UTILIZATION) -repair_tns 100
repair_timing_estimated -hold -hold_margin $hold_margin -max_utilization $::env(MAX_UTILIZATION)
report_corners
report_corners $reports/repaired.rpt

# Only new and resized cells move, so every other wire stays as routed.
legalize_changed $before
set changed [changed_cells $before]
puts "Cells added, resized or moved: [llength $changed]"

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
# Each net on a changed cell loses its wires and is routed again from its new
# global route. The router can stop on a neighbour's pin that has lost its
# access (DRT-1231), and route_changed then routes that cell's nets again.
set rerouted [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Nets routed again: [dict size $rerouted]"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
restore_rules $rules
global_connect
set route_args [list -output_drc $reports/drc.rpt -verbose 1]
route_changed $route_args $changed 0

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# A rerouted net can break the antenna rule where it met it before. Each gate
# over the ratio on such a net gets a diode beside it, with every other cell
# locked and the net's wires kept, so the router adds only the diode's stub.
set new_antennas [dict remove [antenna_nets $reports/antennas_rerouted.rpt] {*}[dict keys $antennas_before]]
puts "Nets over the antenna ratio after the reroute that met it before: [dict size $new_antennas]"
if {[dict size $new_antennas]} {
    set locked [lock_placed]
    puts "Antenna diodes: [diodes_beside_gates $reports/antennas_rerouted.rpt $new_antennas]"
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    unlock_cells $locked
    check_moved_placement
    route_changed $route_args {} 0
}
check_antennas -report_file $reports/antennas.rpt
global_connect

if {![design_is_routed]} {
    error "some nets are left unrouted"
}
save_stage $::env(STAGE_OUT)
puts "Router violations: [drt::detailed_route_num_drvs]"
report_design_area
report_design_area > $reports/area.rpt
