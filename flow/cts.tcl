# ============================================================================
# cts.tcl
# Clock trees and post-tree timing repair of mie
# ============================================================================

source flow/load.tcl
source flow/scan_common.tcl
source flow/repair.tcl
define_slow_fast
read_db [checkpoint place]
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
read_constraints func
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

restrict_cells

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Split a list of {pin x y} into local groups, halving across the longer
# side of the bounding box until each group fits.
proc local_groups {pins size span} {
    if {[llength $pins] == 0} {
        return {}
    }
    set xs [lsort -integer [lmap pin $pins {lindex $pin 1}]]
    set ys [lsort -integer [lmap pin $pins {lindex $pin 2}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $pins] <= $size && $width + $height <= $span} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set pins [lsort -integer -index $axis $pins]
    set half [expr {[llength $pins] / 2}]
    return [concat [local_groups [lrange $pins 0 [expr {$half - 1}]] $size $span] \
        [local_groups [lrange $pins $half end] $size $span]]
}

proc place_at_centre {cell group} {
    set x 0
    set y 0
    foreach pin $group {
        incr x [lindex $pin 1]
        incr y [lindex $pin 2]
    }
    set master [$cell getMaster]
    $cell setLocation [expr {$x / [llength $group] - [$master getWidth] / 2}] \
        [expr {$y / [llength $group] - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
}

# Drive each further group from a copy of the driver cell on a net of its
# own, numbered from first. The net's name must differ from the cell's, or
# a SPEF node of the net reads as a pin of the cell.
proc drive_groups {groups master inputs output name first} {
    set block [ord::get_db_block]
    set index $first
    foreach group $groups {
        set cell [odb::dbInst_create $block $master ${name}_group$index]
        foreach {pin net} $inputs {
            [$cell findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block ${name}_group${index}_clock]
        $net setSigType CLOCK
        [$cell findITerm $output] connect $net
        foreach pin $group {
            set iterm [lindex $pin 0]
            $iterm disconnect
            $iterm connect $net
        }
        place_at_centre $cell $group
        incr index
    }
}

proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([string match SDF* $master] || [string match DFF* $master])} {
            lassign [$iterm getAvgXY] found x y
            lappend pins [list $iterm $x $y]
        }
    }
    return $pins
}

# Both corners see the same cells on every register branch: a clock gate
# for the gated registers and a buffer of the same drive and flavour for
# the free ones. A gate's registers spread over the whole data row, so the
# gate is copied once for every further local group of them. The tree
# builder then takes every gate and buffer as a plain sink
# (-no_insertion_delay) and builds nothing below them (-clk_nets). By
# default it puts the gates on a macro tree of their own and gives each
# gate a subtree, and the gated registers then arrive up to 350 ps late.
set gate_master   [$db findMaster $clock_gate_split_cell]
set buffer_master [$db findMaster $register_group_buffer]
set group_span    [expr {round($register_group_span * $dbu)}]

set gate_list {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_list $inst
    }
}
set gates [llength $gate_list]
if {$gates == 0} {
    error "no clock gates in the placed database"
}

foreach gate $gate_list {
    set groups [local_groups [register_pins [[$gate findITerm GCLK] getNet]] \
        $register_group_size $group_span]
    set inputs {}
    foreach pin {CLK ENA SE} {
        lappend inputs $pin [[$gate findITerm $pin] getNet]
    }
    $gate swapMaster $gate_master
    place_at_centre $gate [lindex $groups 0]
    drive_groups [lrange $groups 1 end] $gate_master $inputs GCLK [$gate getName] 1
}

# Each SRAM clock pin is a group of its own, since one pin loads a group
# buffer about as much as a full group of registers does.
set root_nets {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        set groups [local_groups [register_pins $net] $register_group_size $group_span]
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isBlock]} {
                lassign [$iterm getAvgXY] found x y
                lappend groups [list [list $iterm $x $y]]
            }
        }
        drive_groups $groups $buffer_master [list A $net] Y [$net getName]_registers 0
        lappend root_nets [$net getName]
    }
}

set split_gates 0
set group_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $gate_master} {
        incr split_gates
    } elseif {$master eq $buffer_master && [string match *_registers_group* [$inst getName]]} {
        incr group_buffers
    }
}

# ----------------------------------------------------------------------------
# Scan chains by clock group
# ----------------------------------------------------------------------------

# Stitched by location alone, consecutive chain registers mostly hang on
# different group nets, whose arrivals differ by up to 140 ps at the slow
# corner, and hold repair then fills the shift paths with buffers. Each
# chain is reordered to take the registers of one group in a row, with the
# same registers, head and tail.
set chain_count [expr {$scan_core_chains + 1}]
set record {}
set scan_registers 0
set changes_before 0
set changes_after 0
set changes_least 0
set length_before 0.0
set length_after 0.0
for {set index 0} {$index < $chain_count} {incr index} {
    set old_order [chain_order $index]
    set new_order [group_order $old_order]
    relink_chain $old_order $new_order
    if {[chain_order $index] ne $new_order} {
        error "scan chain $index does not follow its new order"
    }

    incr scan_registers [llength $new_order]
    incr changes_before [group_changes $old_order]
    incr changes_after [group_changes $new_order]
    incr changes_least [expr {[llength [lsort -unique [lmap inst $new_order {clock_net $inst}]]] - 1}]
    set length_before [expr {$length_before + [link_length $old_order]}]
    set length_after [expr {$length_after + [link_length $new_order]}]
    set domain [expr {$index == $scan_apb_chain ? "apb_clk" : "core_clk"}]
    lappend record [list $index $domain $new_order]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
require_zero [expr {$scan_flops - $scan_registers}] "scan flops are on no chain"
write_chain_record $record "reordered by clock group before the clock tree"
puts [format "scan links across clock groups: %d before, %d after, %d at least" \
    $changes_before $changes_after $changes_least]
puts [format "scan link length: %.0f um before, %.0f um after" $length_before $length_after]

# The enables now reach every copy of their gate. Repair sees scan_en
# free, so that the enable tree is mended too.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
set before [llength [$block getInsts]]
repair_design
set enable_cells [expr {[llength [$block getInsts]] - $before}]
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement -max_displacement $legal_displacement

set before [llength [$block getInsts]]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -clk_nets $root_nets -no_insertion_delay -apply_ndr $clock_ndr
set tree_buffers [expr {[llength [$block getInsts]] - $before}]

detailed_placement -max_displacement $legal_displacement

# ----------------------------------------------------------------------------
# Propagated clocks and port budgets
# ----------------------------------------------------------------------------

# Without an estimate first, the repair stops with EST-0104.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# The port budgets count from the mean register arrival, which exists only
# once the tree is built and its wires are estimated: read the constraints
# again. Read before the estimate, they took a reference register 260 ps
# late at the slow corner.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

proc corner_figures {} {
    set figures {}
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        foreach {kind side} {setup max hold min} {
            dict set figures $corner $kind wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            dict set figures $corner $kind tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
    }
    return $figures
}

# earliest and latest clock arrival at the gated and the free registers
proc register_latency {clock corner} {
    set figures {}
    lassign [::clock_arrival::measure $clock] name pins
    dict for {pin corners} $pins {
        set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
        set branch free
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set branch gated
            }
        }
        set time [sta::time_sta_ui [dict get $corners $corner]]
        if {[dict exists $figures $branch]} {
            lassign [dict get $figures $branch] early late
            dict set figures $branch [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
        } else {
            dict set figures $branch [list $time $time]
        }
    }
    return $figures
}
set tree_figures [corner_figures]
write_db [checkpoint cts tree.odb]
set tree_latency {}
foreach corner $corners {
    dict set tree_latency $corner [register_latency core_clk $corner]
}

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

set before [llength [$block getInsts]]
repair_setup $setup_margin $setup_repair_share $setup_repair_iterations
set setup_cells [expr {[llength [$block getInsts]] - $before}]

set before [llength [$block getInsts]]
set start [clock seconds]
set hold_capped [repair_hold]
set hold_minutes [expr {([clock seconds] - $start) / 60.0}]
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement
set hold_figures [corner_figures]

# A hold buffer drives the rest of its net at a weak drive, and some are
# legalised far from where repair put them. On the tree database of run
# P16 setup went from -24 ps before hold repair to -165 ps after it, and a
# second round of slew, setup and hold repair took it back to -37 ps with
# hold still met.
set before [llength [$block getInsts]]
set start [clock seconds]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_setup $setup_margin $setup_repair_share $setup_repair_iterations
if {[repair_hold]} {
    set hold_capped 1
}
detailed_placement -max_displacement $legal_displacement
set recovery_cells [expr {[llength [$block getInsts]] - $before}]
set recovery_minutes [expr {([clock seconds] - $start) / 60.0}]

check_placement -verbose
global_connect
write_db [checkpoint cts]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] && ![string match TAPCELL* $name]} {
        dict incr counts $vt
        incr cells
    }
}
set slvt_share [expr {double([dict get $counts SL]) / max(1, $cells)}]
if {$slvt_share > $slvt_share_limit} {
    error [format "SLVT share %.1f %% is over %.0f %%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set repaired_figures [corner_figures]

set channel [open $report_dir/cts.rpt w]
puts $channel "Clock trees of $top_module, mode func, propagated clocks"
puts $channel ""
puts $channel [format "%-28s %12d" "clock gates placed" $gates]
puts $channel [format "%-28s %12d" "clock gates after split" $split_gates]
puts $channel [format "%-28s %12d" "group buffers" $group_buffers]
puts $channel [format "%-28s %12d" "scan group changes before" $changes_before]
puts $channel [format "%-28s %12d" "scan group changes after" $changes_after]
puts $channel [format "%-28s %12.0f um" "scan link length before" $length_before]
puts $channel [format "%-28s %12.0f um" "scan link length after" $length_after]
puts $channel [format "%-28s %12d" "enable repair cells" $enable_cells]
puts $channel [format "%-28s %12d" "tree buffers" $tree_buffers]
puts $channel [format "%-28s %12d" "setup repair cells" $setup_cells]
puts $channel [format "%-28s %12d" "hold repair cells" $hold_buffers]
puts $channel [format "%-28s %12.1f min" "hold repair run time" $hold_minutes]
puts $channel [format "%-28s %12d" "recovery cells" $recovery_cells]
puts $channel [format "%-28s %12.1f min" "recovery run time" $recovery_minutes]
puts $channel [format "%-28s %12s" "hold repair at buffer cap" [expr {$hold_capped ? "yes" : "no"}]]
puts $channel [format "%-28s %12d" "standard cells" $cells]
puts $channel [format "%-28s %12.1f %%" "SLVT share" [expr {100 * $slvt_share}]]
foreach corner $corners {
    foreach clock {core_clk apb_clk} {
        puts $channel [format "%-28s %12.1f ps" "$clock mean latency $corner" [mean_clock_arrival $clock $corner]]
    }
}
puts $channel ""
puts $channel "core_clk latency at the registers before repair, in ps."
puts $channel ""
puts $channel [format "%-8s %-8s %12s %12s" corner branch earliest latest]
foreach corner $corners {
    foreach branch {gated free} {
        puts $channel [format "%-8s %-8s %12.1f %12.1f" $corner $branch {*}[dict get $tree_latency $corner $branch]]
    }
}
puts $channel ""
puts $channel "Slack at the tree, after the first hold repair and at the end, in ps."
puts $channel ""
puts $channel [format "%-8s %-6s %10s %12s %10s %12s %10s %12s" corner check \
    "WNS tree" "TNS tree" "WNS hold" "TNS hold" "WNS final" "TNS final"]
foreach corner $corners {
    foreach kind {setup hold} {
        set row {}
        foreach figures [list $tree_figures $hold_figures $repaired_figures] {
            lappend row [dict get $figures $corner $kind wns] [dict get $figures $corner $kind tns]
        }
        puts $channel [format "%-8s %-6s %10.1f %12.1f %10.1f %12.1f %10.1f %12.1f" $corner $kind {*}$row]
    }
}
close $channel

foreach corner $corners {
    report_clock_latency -scenes $corner -digits 1 >> $report_dir/cts.rpt
    report_clock_skew -setup -scenes $corner -digits 1 >> $report_dir/cts.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/cts.rpt

# Worst setup endpoints at the slow corner, for comparison with the
# extracted slack of sign-off.
set ends [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
    -group_path_count $endpoint_count -endpoint_path_count 1]
set ends [lrange [lsort -command {apply {{a b} {
    expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}
}}} $ends] 0 [expr {$endpoint_count - 1}]]
set channel [open $report_dir/cts_endpoints.csv w]
puts $channel "endpoint,slack_ns"
foreach end $ends {
    puts $channel [format "%s,%.4f" [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
}
close $channel
