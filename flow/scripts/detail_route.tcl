# ==============================================================================
# detail_route.tcl  Decap, detailed route and antenna repair
# ==============================================================================

source flow/scripts/util.tcl
source flow/scripts/reroute.tcl
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]

set reports [file dirname [file dirname $::env(STAGE_OUT)]]/reports/route
file mkdir $reports

if {![grt::have_routes]} {
    error "[file tail $::env(STAGE_IN)] holds no global route"
}

# ------------------------------------------------------------------------------
# Decap
# ------------------------------------------------------------------------------
# Decap goes in ahead of the router, which then routes around it. Put in
# after routing, its li1 and met1 break spacing to the wires. The cells go
# where the static drop is worst, fed from the met5 straps. Their values are
# the gate area at 8.4 fF/um2.
set decap_target 200

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
analyze_power_grid -net VDD -source_type STRAPS
insert_decap -target_cap $decap_target -net VDD -cells {
    sky130_fd_sc_hd__decap_12 0.056
    sky130_fd_sc_hd__decap_8  0.035
    sky130_fd_sc_hd__decap_6  0.024
    sky130_fd_sc_hd__decap_4  0.013
}

# The decap placer ignores the padding that keeps other cells a site away
# from the tie cells, so decap that touches a tie cell's padding is removed.
set block   [ord::get_db_block]
set site    [[[lindex [$block getRows] 0] getSite] getWidth]
set ties    {}
set decaps  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_fd_sc_hd__conb_1"} { lappend ties [$inst getBBox] }
    if {[string match sky130_fd_sc_hd__decap_* $master]} { lappend decaps $inst }
}
set removed 0
foreach inst $decaps {
    set box [$inst getBBox]
    foreach tie $ties {
        if {[$box yMin] == [$tie yMin] && [$box xMin] <= [$tie xMax] + $site && [$box xMax] >= [$tie xMin] - $site} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
puts "Decap cells placed: [expr {[llength $decaps] - $removed}], removed beside tie cells: $removed"
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
set route_args [list -output_drc $reports/drc.rpt -verbose 1]
detailed_route {*}$route_args

write_db [file rootname $::env(STAGE_OUT)]_routed.odb

# Antennas
# The global router's antenna check counts the driver's diffusion on every
# layer, while on the routed wires a gate's island on a lower layer often
# reaches its driver only through a higher one, with the rule of a gate
# alone (400 on the side area). The global-route stage's repair left 58
# nets over the ratio and the detailed route of run R9 293. One diode round
# follows here, with every other cell locked, and the detailed router then
# routes the diodes. The nets still over the ratio are reported.
set antenna_rounds 1
antenna_rounds $reports $route_args $antenna_rounds {} 0
global_connect

if {![design_is_routed]} {
    error "some nets are left unrouted"
}
save_stage $::env(STAGE_OUT)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
puts "Router violations: [drt::detailed_route_num_drvs]"
report_design_area
report_design_area > $reports/area.rpt
