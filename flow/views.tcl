# ============================================================================
# views.tcl
# Abstract and timing models of mie, one view a session
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count
set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# Only this corner's views are read, so load.tcl with its slow views is
# left out. With several corners loaded, the fast model took the slow
# clock-to-output.
if {$view in $view_corners} {
    source $platform_dir/liberty_suppressions.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach vt [concat $vt_mapped $vt_repair_only] {
        foreach lib [${view}_libs $vt] {
            read_liberty $lib
        }
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }

    read_db [checkpoint final]
    read_spef [checkpoint final spef]
    set ::clock_tree_built 1
    read_sdc constraints/mie_views.sdc
    set_propagated_clock [all_clocks]

    # The model would count source latency into every arc.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name mie_$view -cell_name $top_module $view_dir/mie_$view.lib
    exit
}

if {$view ne "abstract"} {
    error "VIEW is $view, neither abstract nor one of $view_corners"
}

# ----------------------------------------------------------------------------
# Pins on their edges
# ----------------------------------------------------------------------------

read_db [checkpoint final]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

proc edge_of {name} {
    foreach {prefix side} $::pin_sides {
        if {[string match $prefix* $name]} {
            return $side
        }
    }
    return ""
}

# Every signal pin must touch its side's edge on that side's layer, since
# the neighbours' pins are placed against that order.
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side [edge_of $name]
    set layer [expr {$side in {top bottom} ? $pin_layer_ver : $pin_layer_hor}]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {$side eq "" || [llength $boxes] != 1} {
        lappend misplaced "$name ([llength $boxes] shapes, side '$side')"
        continue
    }
    set box [lindex $boxes 0]
    set touches [switch -- $side {
        top    {expr {[$box yMax] == [$die yMax]}}
        bottom {expr {[$box yMin] == [$die yMin]}}
        right  {expr {[$box xMax] == [$die xMax]}}
        left   {expr {[$box xMin] == [$die xMin]}}
    }]
    if {!$touches || [[$box getTechLayer] getName] ne $layer} {
        lappend misplaced "$name ([[$box getTechLayer] getName], off the $side edge)"
    }
}
if {[llength $misplaced]} {
    error "[llength $misplaced] pins off their edge or layer: [lrange $misplaced 0 19]"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The power grid stage makes pins of the M9 straps only. The M8 straps
# become pins too, so that the die's mesh can join the block on either
# layer.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [lindex [$net getBTerms] 0]
    set pinned {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set pinned [[$box getTechLayer] getName] 1
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [$sbox getTechLayer]
            if {[$layer getName] ni $supply_layers || [dict exists $pinned [$layer getName]]} {
                continue
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            $bpin setPlacementStatus FIRM
        }
    }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set whole_lef $view_dir/mie_whole_layers.lef
write_abstract_lef -bloat_occupied_layers $whole_lef

# The tool covers every used layer with one rectangle, the pins and supply
# layers too, and a router at the top then finds no access to the pins
# (DRT-0073). The obstructions are written again: M1 to the top signal
# layer covered, with a notch one track wider than each signal pin on its
# side, and nothing on the supply layers but their pins.
set dbu     [$block getDbUnitsPerMicron]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set clear   [expr {round($pin_track_pitch * $dbu)}]

# notches of each layer, {side from to depth} in database units
set notches [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side [edge_of [$bterm getName]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$side in {top bottom}} {
                dict lappend notches $layer [list $side [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}] [$box getDY]]
            } else {
                dict lappend notches $layer [list $side [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}] [$box getDX]]
            }
        }
    }
}

# Cover of one layer: the die less a strip along every side with notches,
# and that strip less its notches.
proc cover {layer} {
    lassign $::die_box x0 y0 x1 y1
    set sides [dict create]
    if {[dict exists $::notches $layer]} {
        foreach notch [dict get $::notches $layer] {
            lassign $notch side from to depth
            dict lappend sides $side [list $from $to]
            set deepest($side) [expr {max($depth, [info exists deepest($side)] ? $deepest($side) : 0)}]
        }
    }
    set inner [list $x0 $y0 $x1 $y1]
    foreach {side index sign} {left 0 1 bottom 1 1 right 2 -1 top 3 -1} {
        if {[dict exists $sides $side]} {
            lset inner $index [expr {[lindex $inner $index] + $sign * $deepest($side)}]
        }
    }
    set rects [list $inner]
    dict for {side spans} $sides {
        set along [expr {$side in {top bottom} ? [list $x0 $x1] : [list $y0 $y1]}]
        set start [lindex $along 0]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span from to
            if {$from > $start} {
                lappend rects [strip $side $start $from $deepest($side)]
            }
            set start [expr {max($start, $to)}]
        }
        if {$start < [lindex $along 1]} {
            lappend rects [strip $side $start [lindex $along 1] $deepest($side)]
        }
    }
    return $rects
}

proc strip {side from to depth} {
    lassign $::die_box x0 y0 x1 y1
    switch -- $side {
        left   {return [list $x0 $from [expr {$x0 + $depth}] $to]}
        right  {return [list [expr {$x1 - $depth}] $from $x1 $to]}
        bottom {return [list $from $y0 $to [expr {$y0 + $depth}]]}
        top    {return [list $from [expr {$y1 - $depth}] $to $y1]}
    }
}

set top_number [[$tech findLayer $top_signal_layer] getRoutingLevel]
set obstruction "  OBS\n"
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $top_number} {
        continue
    }
    append obstruction "    LAYER [$layer getName] ;\n"
    foreach rect [cover [$layer getName]] {
        append obstruction "     RECT [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
    }
}
append obstruction "  END\n"

set channel [open $whole_lef]
set text [read $channel]
close $channel
set first [string first "  OBS\n" $text]
set last  [string first "  END\n" $text $first]
if {$first < 0 || $last < 0} {
    error "no obstructions in $whole_lef"
}
set text [string replace $text $first [expr {$last + 5}] $obstruction]
set channel [open $view_dir/mie.lef w]
puts -nonewline $channel $text
close $channel
file delete $whole_lef
