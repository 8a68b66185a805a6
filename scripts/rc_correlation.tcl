# ============================================================================
# rc_correlation.tcl
# Global-route estimate against OpenRCX, per layer and path
# ============================================================================

source flow/load.tcl

set judged_layers  {M2 M3 M4 M5 M6 M7}
set cap_limit_pct  10.0
set path_limit_pct 5.0
set path_count     200

set database [checkpoint final]
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set work_dir $build_dir/rc_correlation
set figure_file $report_dir/rc_correlation.figure
file mkdir $work_dir $report_dir
file delete $figure_file

proc figure_lines {cap_value cap_verdict path_value path_verdict} {
    set lines [format "%-24s %-30s %-16s %s" rc_layer_cap_pct $cap_value "max $::cap_limit_pct" $cap_verdict]
    append lines \n [format "%-24s %-30s %-16s %s" rc_path_delay_pct $path_value "max $::path_limit_pct" $path_verdict]
    return $lines
}

proc stop {text} {
    set channel [open $::figure_file w]
    puts $channel [figure_lines $text FAIL $text FAIL]
    close $channel
    puts "FAIL: $text"
    exit 1
}

proc percent {estimate reference} {
    if {$reference == 0.0} {
        return [expr {$estimate == 0.0 ? 0.0 : 100.0}]
    }
    return [expr {100.0 * ($estimate - $reference) / $reference}]
}

if {![file isfile $database]} {
    stop "no database $database"
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    stop "$database has no routed signal net"
}

# ----------------------------------------------------------------------------
# Timing set-up, slow corner, mode func
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# RC_SKEW (layer and factor) scales one layer's estimate, to plant a fault.
if {[info exists ::env(RC_SKEW)]} {
    lassign $::env(RC_SKEW) skew_layer skew_factor
    set layer [$tech findLayer $skew_layer]
    set capacitance [expr {[est::layer_capacitance $layer [sta::cmd_scene]] * 1e9}]
    set resistance  [expr {[est::layer_resistance $layer [sta::cmd_scene]] * 1e-9}]
    set_layer_rc -layer $skew_layer -resistance $resistance -capacitance [expr {$capacitance * $skew_factor}]
}

proc signal_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
        }
    }
    return $nets
}

# Arrival at the endpoint from the launch edge, so that the launch clock
# tree and the clock-to-output delay count. An input port's outside delay
# is taken off.
proc path_delay {end} {
    set points [get_property $end points]
    set arrival [get_property [lindex $points end] arrival]
    set first [lindex $points 0]
    if {[[get_property $first pin] is_top_level_port]} {
        set arrival [expr {$arrival - [get_property $first arrival]}]
    }
    return $arrival
}

# ----------------------------------------------------------------------------
# OpenRCX
# ----------------------------------------------------------------------------

set layer_names {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] != 0} {
        lappend layer_names [$layer getName]
    }
}

# Unmerged segments keep one resistor for each wire shape, which gives
# every capacitance its layer.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules -max_res 0 -no_merge_via_res

set extracted_cap [dict create]
foreach name $layer_names {
    dict set extracted_cap $name 0.0
}
foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    # Each shape is a new object of the interpreter, so it is freed at once.
    foreach rseg [$net getRSegs] {
        set shape [$wire getShape [$rseg getShapeId]]
        if {[$shape isSegment]} {
            set name [[$shape getTechLayer] getName]
            dict set extracted_cap $name [expr {[dict get $extracted_cap $name] + [$rseg getTotalCapacitance 0] * 1e-15}]
        }
        $shape -delete
    }
}

# ----------------------------------------------------------------------------
# Global-route estimate
# ----------------------------------------------------------------------------

# Estimation from guides read back from a file is refused (GRT-0008), so
# the global route is run afresh, as the route stage runs it. The router
# takes every existing wire as an obstruction, so the signal wires are
# removed first, in this session only, to give it the tracks that the
# route stage had.
foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -allow_congestion -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing

set estimate_length [dict create]
set estimate_cap    [dict create]
foreach name $layer_names {
    dict set estimate_length $name 0.0
    dict set estimate_cap $name 0.0
}
set dbu [$block getDbUnitsPerMicron]
set unit_cap [dict create]
foreach name $layer_names {
    dict set unit_cap $name [est::layer_capacitance [$tech findLayer $name] [sta::cmd_scene]]
}
foreach net [signal_nets] {
    set lengths [grt::route_layer_lengths $net]
    foreach name $layer_names {
        set length [expr {double([lindex $lengths [[$tech findLayer $name] getNumber]]) / $dbu}]
        dict set estimate_length $name [expr {[dict get $estimate_length $name] + $length}]
        dict set estimate_cap $name [expr {[dict get $estimate_cap $name] + $length * 1e-6 * [dict get $unit_cap $name]}]
    }
}

# The worst path to each endpoint, then the worst endpoints overall.
set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count $path_count -endpoint_path_count 1]
set ends [lrange [lsort -command {apply {{a b} {
    expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}
}}} $ends] 0 [expr {$path_count - 1}]]
if {[llength $ends] < $path_count} {
    stop "[llength $ends] constrained paths, fewer than $path_count"
}
set paths {}
foreach end $ends {
    set pins [lmap point [get_property $end points] {get_property $point pin}]
    lappend paths [dict create \
        start   [get_property $end startpoint] \
        end     [$end pin] \
        through [lrange $pins 1 end-1] \
        slack   [$end slack] \
        delay   [path_delay $end]]
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Timing takes the merged extraction that the final stage wrote beside the
# database, as sign-off extracts. A second extraction in this session
# stops OpenRCX with a segmentation fault.
set spef [file rootname $database].spef
if {![file isfile $spef]} {
    stop "no extraction $spef beside the database"
}
read_spef $spef

# Pins are kept as objects, because names with brackets are not patterns.
set number 0
foreach path $paths {
    set arguments [list -path_delay max -from [dict get $path start]]
    foreach pin [dict get $path through] {
        lappend arguments -through $pin
    }
    lappend arguments -to [dict get $path end]
    set found [find_timing_paths {*}$arguments]
    if {[llength $found] != 1} {
        stop "path to [get_full_name [dict get $path end]] not found again after extraction"
    }
    set end [lindex $found 0]
    dict set path extracted_delay [path_delay $end]
    dict set path extracted_slack [$end slack]
    lset paths $number $path
    incr number
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set cap_misses 0
set worst_layer {}
set channel [open $report_dir/rc_correlation_layers.csv w]
puts $channel "layer,estimate_length_um,estimate_cap_pf,extracted_cap_pf,difference_pct,judged"
foreach name $layer_names {
    set estimate  [expr {[dict get $estimate_cap $name] * 1e12}]
    set extracted [expr {[dict get $extracted_cap $name] * 1e12}]
    set judged [expr {$name in $judged_layers}]
    set difference [percent $estimate $extracted]
    puts $channel [format "%s,%.1f,%.3f,%.3f,%.2f,%s" $name [dict get $estimate_length $name] \
        $estimate $extracted $difference [expr {$judged ? "yes" : "no"}]]
    if {$judged} {
        if {abs($difference) > $cap_limit_pct} {
            incr cap_misses
        }
        if {$worst_layer eq "" || abs($difference) > abs([lindex $worst_layer 1])} {
            set worst_layer [list $name $difference]
        }
    }
}
close $channel

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set path_misses 0
set worst_path {}
set channel [open $report_dir/rc_correlation_paths.csv w]
puts $channel "rank,startpoint,endpoint,estimate_slack_ps,estimate_delay_ps,extracted_slack_ps,extracted_delay_ps,difference_pct"
set rank 0
foreach path $paths {
    incr rank
    set difference [percent [dict get $path delay] [dict get $path extracted_delay]]
    puts $channel [format "%d,%s,%s,%.1f,%.1f,%.1f,%.1f,%.2f" $rank \
        [get_full_name [dict get $path start]] [get_full_name [dict get $path end]] \
        [expr {[dict get $path slack] * 1e12}] [dict get $path delay] \
        [expr {[dict get $path extracted_slack] * 1e12}] [dict get $path extracted_delay] $difference]
    if {abs($difference) > $path_limit_pct} {
        incr path_misses
    }
    if {$worst_path eq "" || abs($difference) > abs([lindex $worst_path 1])} {
        set worst_path [list $rank $difference [get_full_name [dict get $path end]]]
    }
}
close $channel

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------

set channel [open $report_dir/rc_correlation.rpt w]
puts $channel "Global-route estimate against OpenRCX on $database"
puts $channel ""
puts $channel "Capacitance of signal and clock nets by layer, in pF. The estimate is each"
puts $channel "layer's length in a fresh global route, run as the route stage runs it,"
puts $channel "times the layer's unit capacitance. OpenRCX counts coupling in full."
puts $channel ""
puts $channel [format "%-6s %14s %12s %12s %10s" layer "length (um)" estimate extracted "diff (%)"]
foreach name $layer_names {
    set estimate  [expr {[dict get $estimate_cap $name] * 1e12}]
    set extracted [expr {[dict get $extracted_cap $name] * 1e12}]
    puts $channel [format "%-6s %14.1f %12.3f %12.3f %10.2f%s" $name [dict get $estimate_length $name] \
        $estimate $extracted [percent $estimate $extracted] [expr {$name in $judged_layers ? "" : "  not judged"}]]
}
set estimate_sum  [expr {1e12 * [tcl::mathop::+ {*}[dict values $estimate_cap]]}]
set extracted_sum [expr {1e12 * [tcl::mathop::+ {*}[dict values $extracted_cap]]}]
puts $channel [format "%-6s %14s %12.3f %12.3f %10.2f" all "" $estimate_sum $extracted_sum [percent $estimate_sum $extracted_sum]]
puts $channel ""
puts $channel "Delay of the $path_count worst setup paths of the estimate, one to each endpoint,"
puts $channel "timed again through the same pins on the extracted parasitics. The delay"
puts $channel "is the arrival at the endpoint from the launch edge, less the outside"
puts $channel "delay of an input port. The extracted delay is the reference of each"
puts $channel "difference."
puts $channel ""
puts $channel [format "%-34s %8d of %d" "paths over $path_limit_pct %" $path_misses $path_count]
puts $channel [format "%-34s %8.2f %%  rank %d, %s" "largest difference" [lindex $worst_path 1] [lindex $worst_path 0] [lindex $worst_path 2]]
close $channel

set cap_value  [format "%.2f (%s)" [lindex $worst_layer 1] [lindex $worst_layer 0]]
set path_value [format "%.2f (%d of %d over)" [lindex $worst_path 1] $path_misses $path_count]
set channel [open $figure_file w]
puts $channel [figure_lines $cap_value [expr {$cap_misses ? "FAIL" : "PASS"}] \
    $path_value [expr {$path_misses ? "FAIL" : "PASS"}]]
close $channel

puts "worst layer $cap_value %, worst path $path_value %"
if {$cap_misses || $path_misses} {
    exit 1
}
