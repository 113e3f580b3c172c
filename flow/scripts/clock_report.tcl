# ==============================================================================
# clock_report.tcl  Clock insertion delay and skew at one corner
# ==============================================================================

source flow/scripts/util.tcl

set corner $::env(CORNER)

# Window of the SRAM clock pins around the register mean
set sram_early 0.150
set sram_late  1.500

# One corner per session, so that no arrival mixes the two
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A routed database is extracted with the kit's rules for the corner, with the
# cut resistances that the rules leave out. Extraction fills the database only,
# so the result goes through a SPEF file before the timer sees any of it.
# Otherwise wires are estimated from placement.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    set rules [dict get {slow max typical nom fast min} $corner]
    foreach {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    set spef [file join [expr {[info exists ::env(REPORT)] ? [file dirname $::env(REPORT)] : $::env(TMPDIR)}] \
        [file rootname [file tail $::env(STAGE_IN)]]_$corner.spef]
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
    set source "extracted ($rules rules)"
} else {
    # The fitted wire RC names each flow corner, and this session holds one,
    # so only the lines of its own corner are applied.
    source $::env(PLATFORM_DIR)/setRC.tcl
    set channel [open flow/layer_rc.tcl]
    foreach line [split [read $channel] \n] {
        if {[regexp -- {-corner (\S+) } $line -> name] && $name eq $corner} {
            eval [regsub -- {-corner \S+ } $line {}]
        }
    }
    close $channel
    foreach {cut ohms} $cut_resistance {
        set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
    }

    # Clock nets route on met3 and met4 only, as the clock-tree stage assumes.
    set_wire_rc -clock -layers {met3 met4} -corner $corner
    estimate_parasitics -placement
    set source "estimated from placement"
}

# The functional constraints, as sign-off reads them
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# The arrival of a pin is midway between its early and late rising arrivals,
# so the 5% derates cancel.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc summary {values} {
    set count [llength $values]
    set mean  [expr {[tcl::mathop::+ {*}$values] / $count}]
    list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

# Registers behind the functional ports
set port_registers {}
foreach {side ports} {endpoint {in_valid in_data[*] out_ready} startpoint {in_ready drop_* out_valid out_data[*]}} {
    set direction [expr {$side eq "endpoint" ? "-from" : "-to"}]
    foreach path [find_timing_paths $direction [get_ports $ports] -group_path_count 1000 -endpoint_path_count 1] {
        set inst [[sta::sta_to_db_pin [get_property $path $side]] getInst]
        if {$inst ne "NULL"} { dict set port_registers [$inst getName] 1 }
    }
}

set failures {}
set lines    {}
lappend lines [format "Clock arrivals at %s, parasitics %s, %s" $corner $source [file tail $::env(STAGE_IN)]]
lappend lines ""
lappend lines [format "%-8s %-10s %6s %9s %9s %9s %9s" Clock Sinks Count Min Max Mean Skew]

foreach clock [all_clocks] {
    set name [get_name $clock]

    # The port must reach its sinks through a tree, not over one net
    set port_net [[$block findBTerm [get_name [lindex [get_property $clock sources] 0]]] getNet]
    set registers  {}
    set srams      {}
    set ports      {}
    set slews      {}
    set unbuffered 0
    foreach pin [all_registers -clock $name -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] eq $port_net} { incr unbuffered }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend srams $pin
        } else {
            lappend registers [arrival $pin]
            lappend slews [get_property $pin slew_max]
            if {[dict exists $port_registers [[$iterm getInst] getName]]} { lappend ports [arrival $pin] }
        }
    }
    if {$unbuffered} {
        lappend failures "$name: $unbuffered clock pins hang on the port net, so no tree is built"
    }
    if {![llength $registers]} {
        lappend failures "$name: no register clock pin has an arrival"
        continue
    }

    lassign [summary $registers] count low high mean
    lappend lines [format "%-8s %-10s %6d %9.3f %9.3f %9.3f %9.3f" $name registers $count $low $high $mean \
        [expr {$high - $low}]]
    if {[llength $ports]} {
        lassign [summary $ports] count low high
        lappend lines [format "%-8s %-10s %6d %+9.3f %+9.3f %9s %9.3f" $name "port regs" $count \
            [expr {$low - $mean}] [expr {$high - $mean}] "" [expr {$high - $low}]]
    }
    if {[llength $srams]} {
        set offsets {}
        foreach pin $srams { lappend offsets [expr {[arrival $pin] - $mean}] }
        lassign [summary $offsets] count low high
        lappend lines [format "%-8s %-10s %6d %+9.3f %+9.3f %9s %9.3f" $name "SRAM pins" $count $low $high "" \
            [expr {$high - $low}]]
    }
    lappend worst_slews [format "%-8s worst register clock pin slew %.3f ns" $name [tcl::mathfunc::max {*}$slews]]

    foreach pin $srams {
        set offset [expr {[arrival $pin] - $mean}]
        set miss   [expr {$offset < -$sram_early || $offset > $sram_late}]
        lappend sram_lines [format "  %-28s %9.3f %+9.3f  %s" [get_full_name $pin] [arrival $pin] $offset \
            [expr {$miss ? "FAIL" : "ok"}]]
        if {$miss} {
            lappend failures [format "%s: %s is %+.3f ns from the register mean, window %+.3f to %+.3f" \
                $name [get_full_name $pin] $offset -$sram_early $sram_late]
        }
    }
}

lappend lines "" "Port registers and SRAM pins are given against the register mean (ns)." "" {*}$worst_slews
if {[info exists sram_lines]} {
    lappend lines "" [format "  %-28s %9s %9s" "SRAM clock pin" Arrival Offset] {*}$sram_lines
}
foreach failure $failures { lappend lines "FAIL $failure" }

set text [join $lines \n]
puts $text
if {[info exists ::env(REPORT)]} {
    file mkdir [file dirname $::env(REPORT)]
    set channel [open $::env(REPORT) w]
    puts $channel $text
    close $channel
}
if {[llength $failures]} {
    exit 1
}
