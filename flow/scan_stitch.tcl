# ============================================================================
# scan_stitch.tcl
# Stitch the scan chains by placed location
# ============================================================================

source flow/scan_common.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Serpentine order through bands of the given height, so that each link of
# the chain is short.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------

set core_flops {}
set apb_flops  {}
set stray      {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch -- [clock_domain [$inst findITerm CLK]] {
        core_clk { lappend core_flops $inst }
        apb_clk  { lappend apb_flops $inst }
        default  { lappend stray [$inst getName] }
    }
}
require_zero [llength $stray] "scan flops on no known clock: [lrange $stray 0 9]"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each core chain starts on the free register nearest its scan_in pin and
# ends on the one nearest its scan_out pin. In func the ports then meet
# their budgets, while the long links out to the chain's stripe are timed
# only at the shift clock.
proc pin_location {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_nearest {pin} {
    lassign [pin_location $pin] px py
    set best {}
    set best_distance {}
    dict for {name inst} $::pool {
        lassign [location $inst] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set inst [dict get $::pool $best]
    dict unset ::pool $best
    return $inst
}

set pool {}
set west_first [lmap item [lsort -integer -index 0 [lmap inst $core_flops {
    list [lindex [location $inst] 0] $inst
}]] {lindex $item 1}]
foreach inst [lrange $west_first 0 [expr {40 * $scan_core_chains}]] {
    if {![is_crossing_receiver $inst core_clk]} {
        dict set pool [$inst getName] $inst
    }
}
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    lappend heads [take_nearest "$scan_in_port\[$chain\]"]
    lappend tails [take_nearest "$scan_out_port\[$chain\]"]
}
set rest {}
foreach inst $core_flops {
    if {$inst ni $heads && $inst ni $tails} {
        lappend rest $inst
    }
}
set core_flops $rest

# The other core registers split into stripes of equal count across the
# long axis, one chain each. The APB registers make the last chain.
set band [expr {round(10.0 * $dbu)}]
set by_x [lmap item [lsort -integer -index 0 [lmap inst $core_flops {
    list [lindex [location $inst] 0] $inst
}]] {lindex $item 1}]
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_core_chains}]
    set last  [expr {($chain + 1) * $total / $scan_core_chains - 1}]
    set order [serpentine [lrange $by_x $first $last] $band]
    lappend chains [list core_clk [concat [list [lindex $heads $chain]] $order [list [lindex $tails $chain]]]]
}
lappend chains [list apb_clk [serpentine $apb_flops $band]]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set record {}
set index 0
foreach entry $chains {
    lassign $entry domain order
    if {![llength $order]} {
        error "scan chain $index on $domain has no registers"
    }

    # Move the last register that takes no crossing to the end of the chain.
    set end [llength $order]
    while {$end > 0 && [is_crossing_receiver [lindex $order [expr {$end - 1}]] $domain]} {
        incr end -1
    }
    if {$end == 0} {
        error "scan chain $index has only crossing receivers"
    }
    set tail [lindex $order [expr {$end - 1}]]
    set order [concat [lreplace $order [expr {$end - 1}] [expr {$end - 1}]] [list $tail]]

    set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # scan_out is tied low in the RTL, through a buffer from synthesis: move
    # the port onto the last register and remove the cells that drove it.
    set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        set input [$driver findITerm A]
        set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $input_net
    }

    lappend record [list $index $domain $order]
    incr index
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# One buffer for the loads of a net in each tile, placed at their centre.
# Repair alone strings the enable's thousands of loads on one long chain.
proc buffer_by_tile {net tile level} {
    set groups {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [location [$iterm getInst]] x y
            dict lappend groups "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
        }
    }
    set master [[ord::get_db] findMaster $::scan_enable_buffer]
    set index 0
    dict for {key loads} $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [location [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name "scan_enable_${level}_$index"
        set buffer [odb::dbInst_create $::block $master $name]
        set branch [odb::dbNet_create $::block ${name}_net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    return $index
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
set level 0
foreach tile $scan_enable_tiles {
    buffer_by_tile $enable_net [expr {round($tile * $dbu)}] $level
    incr level
}

# ----------------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------------

write_chain_record $record "stitched after global placement"
