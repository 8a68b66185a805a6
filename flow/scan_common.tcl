# ============================================================================
# scan_common.tcl
# Clock domain and crossing tracing for scan chains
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
