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

# The clock trunk's non-default rule is off for the global router and back
# for the detailed router (see strip_rules).
set rules [strip_rules]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The routed database's extraction, as sign-off makes it. The global router
# then follows every change, and the nets that the repair creates or changes
# are estimated from their global routes until the next extraction.
global_route -start_incremental
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(STAGE_IN)]_$corner.spef
}
report_corners
report_corners $reports/before.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_before.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Hold is repaired here, on the final wires. The diodes that the antenna
# rounds add afterwards only slow the nets they sit on. The margins cover the
# estimate on the changed nets.
set setup_margin 0.1
set hold_margin  0.02
set before [cell_state]

# Each gate pin over the antenna ratio on the routed wires gets a diode ahead
# of the repair, so that the repair sees its load. The reroute below keeps
# most routes, so the diode protects the gate again.
puts "Antenna diodes at gate pins over the ratio: [antenna_diodes $reports/antennas_routed.rpt]"

repair_design -slew_margin 10 -cap_margin 10 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -setup -setup_margin $setup_margin -max_utilization $::env(MAX_UTILIZATION) -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_utilization $::env(MAX_UTILIZATION)
report_corners

legalize_changed $before
set changed [changed_cells $before]
puts "Cells added, resized or moved: [llength $changed]"

# ------------------------------------------------------------------------------
# Routing of the changed nets and antennas
# ------------------------------------------------------------------------------
# The signal nets are routed again from their global routes. Clearing only
# the nets on and beside the 315 changed cells of run R9 (2,542 nets) left
# the router stuck at 8,834 violations after 12 iterations, 5,212 of them
# met1 shorts; a whole detailed route from the global routes converged in
# the detailed-route stage.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
restore_rules $rules
puts "Nets cleared: [clear_signal_wires]"
set route_args [list -output_drc $reports/drc.rpt -verbose 1]
route_changed $route_args $changed 0
# The nets still over the antenna ratio are reported, with no diode round:
# see the detailed-route stage.
antenna_rounds $reports $route_args 0 $changed 0
global_connect

if {![design_is_routed]} {
    error "some nets are left unrouted"
}
save_stage $::env(STAGE_OUT)
puts "Router violations: [drt::detailed_route_num_drvs]"
