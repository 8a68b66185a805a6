# ============================================================================
# groute.tcl
# Global routing and repair of mie
# ============================================================================

source flow/load.tcl
source flow/repair.tcl
define_slow_fast
read_db [checkpoint cts]
set block [ord::get_db_block]
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer

# The port budgets take their reference register from the estimated tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
restrict_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set congestion_file $report_dir/groute_congestion.rpt
file delete $congestion_file
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations \
    -congestion_report_file $congestion_file
set route_log [utl::teeStringEnd]

# overflow by layer from the router's verbose table
proc route_layers {route_log} {
    set layers {}
    foreach line [split $route_log \n] {
        if {[regexp {^(M\d+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand usage horizontal vertical overflow]} {
            dict set layers $layer [list $resource $demand $usage $overflow]
        }
    }
    if {[dict size $layers] == 0} {
        error "no layer table in the global route log"
    }
    return $layers
}

proc total_overflow {layers} {
    set total 0
    dict for {layer figures} $layers {
        incr total [lindex $figures 3]
    }
    return $total
}

set layers [route_layers $route_log]
set total_overflow [total_overflow $layers]

set channel [open $report_dir/groute.rpt w]
puts $channel "Routing of $top_module, signals on $signal_layers, clocks on $clock_layers"
puts $channel ""
puts $channel "Global route by layer."
puts $channel ""
puts $channel [format "%-6s %10s %12s %12s %8s %10s" layer adjustment resource demand usage overflow]
dict for {layer figures} $layers {
    lassign $figures resource demand usage overflow
    set adjustment [expr {[dict exists $global_route_adjustments $layer] ? [dict get $global_route_adjustments $layer] : 0.0}]
    puts $channel [format "%-6s %10.2f %12d %12d %7.2f%% %10d" $layer $adjustment $resource $demand $usage $overflow]
}
puts $channel [format "%-6s %10s %12s %12s %8s %10d" total "" "" "" "" $total_overflow]
puts $channel ""
close $channel
write_db [checkpoint groute unrepaired.odb]

# Detailed routing of a congested design does not converge. ROUTE_ALLOW_OVERFLOW=1
# lets a trial go on, and the report says so.
set allow_overflow [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW) eq "1"}]
if {$total_overflow > 0 && !$allow_overflow} {
    error "global route overflow $total_overflow, see $report_dir/groute.rpt and $congestion_file"
}

# slack at both corners, one row per corner and check
proc report_slack {title} {
    set channel [open $::report_dir/groute.rpt a]
    puts $channel "$title, in ps."
    puts $channel ""
    puts $channel [format "%-8s %-6s %12s %14s" corner check WNS TNS]
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        foreach {kind side} {setup max hold min} {
            puts $channel [format "%-8s %-6s %12.1f %14.1f" $corner $kind \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    puts $channel ""
    close $channel
}

# Slack at global route goes into the report before detailed routing, so
# that a run can be judged and stopped here.
estimate_parasitics -global_routing
report_slack "Slack at global route, before repair"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The tree stage repairs on placement wires, which in run P20 read 165 ps
# better than this global route. Each repair reroutes the nets that it
# changes, so every later move sees their routed wire. Cells that repair
# adds are legalised and their nets routed again before the next repair.
proc legalise_and_route {} {
    global_route -start_incremental
    detailed_placement -max_displacement $::legal_displacement
    utl::teeStringBegin
    global_route -end_incremental -allow_congestion -verbose \
        -congestion_report_file $::report_dir/route_repair_congestion.rpt
    set overflow [total_overflow [route_layers [utl::teeStringEnd]]]
    estimate_parasitics -global_routing
    return $overflow
}

# Hold buffers drive the rest of their nets weakly, and legalisation moves
# some of them away from where repair put them. In trial R1 one round left
# setup at -186 ps after the last incremental route, where setup repair had
# reached -18 ps, so a second round of slew, setup and hold repair follows,
# as in the tree stage.
set before [llength [$block getInsts]]
set start [clock seconds]
set hold_capped 0
foreach round {1 2} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    legalise_and_route
    report_slack "Slack at global route, round $round, after slew and capacitance repair"
    repair_setup $route_setup_margin $route_repair_share $route_repair_iterations $route_repair_passes
    if {[repair_hold]} {
        set hold_capped 1
    }
    set repair_overflow [legalise_and_route]
    report_slack "Slack at global route, round $round, after setup and hold repair"
}
set repair_cells [expr {[llength [$block getInsts]] - $before}]
set repair_minutes [expr {([clock seconds] - $start) / 60.0}]

check_placement -verbose

set channel [open $report_dir/groute.rpt a]
puts $channel [format "%-28s %12d" "repair cells" $repair_cells]
puts $channel [format "%-28s %12.1f min" "repair run time" $repair_minutes]
puts $channel [format "%-28s %12s" "hold repair at buffer cap" [expr {$hold_capped ? "yes" : "no"}]]
puts $channel [format "%-28s %12d" "overflow after repair" $repair_overflow]
puts $channel ""
close $channel

# The incremental routes must leave the global route without overflow.
if {$repair_overflow > 0 && !$allow_overflow} {
    error "global route overflow $repair_overflow after repair, see $report_dir/groute.rpt"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

check_antennas
set antenna_before [ant::antenna_violation_count]
if {$antenna_before > 0} {
    repair_antennas -iterations $antenna_iterations
    check_placement -verbose
}
write_guides [checkpoint groute guide]

# The route stage reports a trial that was let through with overflow.
odb::dbIntProperty_create $block global_route_overflow [expr {max($total_overflow, $repair_overflow)}]
write_db [checkpoint groute]

set channel [open $report_dir/groute.rpt a]
puts $channel [format "%-28s %12d" "antenna nets before repair" $antenna_before]
close $channel
