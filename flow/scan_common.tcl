# ============================================================================
# scan_common.tcl
# Scan chain tracing, ordering and records
# ============================================================================

# Inputs that reach registers without a clock relation
set scan_async_inputs {core_rst_n apb_rst_n}

# The output pin that drives a net, or the input port that does.
proc net_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Clock port behind a register clock pin, through buffers, inverters and
# clock gates. Empty where the pin is not clocked from a port.
proc clock_domain {iterm} {
    set net [$iterm getNet]
    set visited {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists ::clock_of_net($name)]} {
            set domain $::clock_of_net($name)
            break
        }
        lappend visited $name
        set driver [net_driver $net]
        if {$driver eq ""} {
            set domain ""
            break
        }
        if {[string match *dbBTerm* $driver]} {
            set domain [$driver getName]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            set domain ""
            break
        }
    }
    foreach name $visited {
        set ::clock_of_net($name) $domain
    }
    return $domain
}

# A register whose data comes, within a few gates, from a register of the
# other clock or from an asynchronous input. Chains must not end on one,
# because its output may be metastable when the tester reads it.
proc is_crossing_receiver {inst domain {depth 4}} {
    set front [list [[$inst findITerm D] getNet]]
    set seen {}
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set driver [net_driver $net]
            if {$driver eq ""} {
                continue
            }
            if {[string match *dbBTerm* $driver]} {
                if {[$driver getName] in $::scan_async_inputs} {
                    return 1
                }
                continue
            }
            set source [$driver getInst]
            if {[is_register $source]} {
                if {[clock_domain [$source findITerm CLK]] ne $domain} {
                    return 1
                }
                continue
            }
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} {
                    lappend next [$input getNet]
                }
            }
        }
        set front $next
    }
    return 0
}

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Registers of one chain from scan_in to scan_out, traced back from the
# scan_out port through the buffers that repair puts into long links.
proc chain_order {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "$::scan_out_port\[$index\]"] getNet]
    set order {}
    set seen {}
    while 1 {
        set driver [net_driver $net]
        while {$driver ne "" && ![string match *dbBTerm* $driver] && [is_buffer [$driver getInst]]} {
            set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver eq ""} {
            error "scan chain $index is open at [$net getName]"
        }
        if {[string match *dbBTerm* $driver]} {
            if {[$driver getName] ne "$::scan_in_port\[$index\]"} {
                error "scan chain $index starts at [$driver getName]"
            }
            break
        }
        set inst [$driver getInst]
        if {![is_register $inst] || [dict exists $seen [$inst getName]]} {
            error "scan chain $index passes through [$inst getName]"
        }
        dict set seen [$inst getName] 1
        lappend order $inst
        set net [[$inst findITerm SI] getNet]
    }
    return [lreverse $order]
}

# ----------------------------------------------------------------------------
# Order by clock group
# ----------------------------------------------------------------------------

proc clock_net {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

proc group_changes {order} {
    set changes 0
    foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
        if {[clock_net $first] ne [clock_net $second]} {
            incr changes
        }
    }
    return $changes
}

# sum of the link lengths from register to register, in um
proc link_length {order} {
    set total 0
    foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
        lassign [location $first] x0 y0
        lassign [location $second] x1 y1
        incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [expr {double($total) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Index of the entry of a {inst x y} list nearest to a point
proc nearest {entries x y} {
    set best 0
    set best_distance {}
    set index 0
    foreach entry $entries {
        lassign $entry inst ex ey
        set distance [expr {abs($ex - $x) + abs($ey - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# The same registers, with the head first and the tail last, taking the
# registers of each clock group in a row. The head's group comes first and
# the tail's group last. Each further group is entered at the register
# nearest the last one placed, and a group is walked nearest first.
proc group_order {order} {
    set head [lindex $order 0]
    set tail [lindex $order end]
    set groups {}
    foreach inst [lrange $order 1 end-1] {
        dict lappend groups [clock_net $inst] [list $inst {*}[location $inst]]
    }
    set last_group [clock_net $tail]

    set result [list $head]
    lassign [location $head] x y
    set group [clock_net $head]
    while {[dict size $groups]} {
        if {![dict exists $groups $group]} {
            set candidates {}
            dict for {name members} $groups {
                if {$name ne $last_group || [dict size $groups] == 1} {
                    foreach member $members {
                        lappend candidates [list $name {*}[lrange $member 1 2]]
                    }
                }
            }
            set group [lindex $candidates [nearest $candidates $x $y] 0]
        }
        set members [dict get $groups $group]
        dict unset groups $group
        while {[llength $members]} {
            set index [nearest $members $x $y]
            lassign [lindex $members $index] inst x y
            lappend result $inst
            set members [lreplace $members $index $index]
        }
    }
    lappend result $tail
    return $result
}

# Connect each SI pin whose predecessor changed straight to the QN net of
# the new one, and remove the buffers that drove only the old link.
proc relink_chain {old_order new_order} {
    set before {}
    foreach first [lrange $old_order 0 end-1] second [lrange $old_order 1 end] {
        dict set before [$second getName] $first
    }
    set old_nets {}
    foreach first [lrange $new_order 0 end-1] second [lrange $new_order 1 end] {
        if {[dict get $before [$second getName]] eq $first} {
            continue
        }
        set iterm [$second findITerm SI]
        lappend old_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect [[$first findITerm QN] getNet]
    }
    foreach net $old_nets {
        while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
            set driver [lindex [$net getITerms] 0]
            set inst [$driver getInst]
            if {![$driver isOutputSignal] || ![is_buffer $inst]} {
                break
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $input
        }
    }
}

# ----------------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------------

# A list of {chain domain order} goes to the chain table and to the
# position list that the shift simulation reads. Each SDFH stage inverts,
# so a chain of odd length returns scan_in inverted.
proc write_chain_record {record title} {
    set channel [open $::report_dir/scan_chains.rpt w]
    puts $channel "Scan chains of $::top_module, $title"
    puts $channel ""
    puts $channel [format "%-6s %-9s %7s %-9s %-50s %-50s" chain clock length inverts first last]
    foreach entry $record {
        lassign $entry index domain order
        puts $channel [format "%-6d %-9s %7d %-9s %-50s %-50s" $index $domain [llength $order] \
            [expr {[llength $order] % 2 ? "yes" : "no"}] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
    close $channel

    set channel [open $::report_dir/scan_chains.txt w]
    foreach entry $record {
        lassign $entry index domain order
        set position 0
        foreach inst $order {
            puts $channel "$index $domain $position [$inst getName]"
            incr position
        }
    }
    close $channel
}
