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

# Every signal pin must touch its side's edge on that side's layer, where
# the neighbours place their own pins facing it.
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
# (DRT-0073). It reaches a pin of a block only by a via onto the pin and a
# wire on the next layer inside the block's edge. The obstructions are
# therefore written again. M1 to the top signal layer are covered, except
# a strip as deep as the pins along each edge with pins, on the pin layer
# and the layers next to it, where the block has no metal of its own. The
# supply layers get nothing but their pins.
set dbu     [$block getDbUnitsPerMicron]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set clear   [expr {round($pin_track_pitch * $dbu)}]

# Strip depth and layers of each side, and the span along its side of
# every pin, one track wider each way, by net.
set depth  [dict create]
set strips [dict create]
set own    [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side [edge_of [$bterm getName]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {$side in {top bottom}} {
                set deep [$box getDY]
                set span [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]]
            } else {
                set deep [$box getDX]
                set span [list [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}]]
            }
            dict set depth $side [expr {max($deep, [dict exists $depth $side] ? [dict get $depth $side] : 0)}]
            dict set own [[$bterm getNet] getName] [list $side {*}$span]
            set level [[$box getTechLayer] getRoutingLevel]
            foreach step {-1 0 1} {
                dict set strips $side [[$tech findRoutingLayer [expr {$level + $step}]] getName] 1
            }
        }
    }
}

# Cells stand in the core, so every strip must lie outside it.
set core [$block getCoreArea]
dict for {side deep} $depth {
    set margin [switch -- $side {
        left   {expr {[$core xMin] - [$die xMin]}}
        right  {expr {[$die xMax] - [$core xMax]}}
        bottom {expr {[$core yMin] - [$die yMin]}}
        top    {expr {[$die yMax] - [$core yMax]}}
    }]
    if {$deep > $margin} {
        error "pins on the $side edge reach into the core"
    }
}

# Spans of each strip, {side layer}, that the block's own metal takes, with
# the layer's spacing. A wire of a pin's net within that pin's span takes
# nothing, since the top's wire to that pin is of the same net.
set taken [dict create]
proc take {net_name layer x0 y0 x1 y1} {
    lassign $::die_box die_x0 die_y0 die_x1 die_y1
    dict for {side deep} $::depth {
        if {![dict exists $::strips $side $layer]} {
            continue
        }
        switch -- $side {
            left   {set inside [expr {$x0 < $die_x0 + $deep}]; set from $y0; set to $y1}
            right  {set inside [expr {$x1 > $die_x1 - $deep}]; set from $y0; set to $y1}
            bottom {set inside [expr {$y0 < $die_y0 + $deep}]; set from $x0; set to $x1}
            top    {set inside [expr {$y1 > $die_y1 - $deep}]; set from $x0; set to $x1}
        }
        if {!$inside} {
            continue
        }
        if {[dict exists $::own $net_name]} {
            lassign [dict get $::own $net_name] own_side own_from own_to
            if {$own_side eq $side && $from >= $own_from && $to <= $own_to} {
                continue
            }
        }
        set space [[$::tech findLayer $layer] getSpacing]
        dict lappend ::taken [list $side $layer] [list [expr {$from - $space}] [expr {$to + $space}]]
    }
}

# A via takes its box on both of its layers.
proc via_layers {via} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set net_name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set layers [expr {[$shape isVia] ? [via_layers [$shape getTechVia]] : [[$path_shape cget -layer] getName]}]
                foreach layer $layers {
                    take $net_name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                set layers [[$sbox getTechLayer] getName]
            } elseif {[$sbox getTechVia] ne "NULL"} {
                set layers [via_layers [$sbox getTechVia]]
            } else {
                set layers [via_layers [$sbox getBlockVia]]
            }
            foreach layer $layers {
                take $net_name $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
}

# Cover of one layer: the die less its strips, and each strip where it is
# taken. The corners stay covered.
proc cover {layer} {
    lassign $::die_box x0 y0 x1 y1
    set inner [list $x0 $y0 $x1 $y1]
    set rects {}
    foreach {side index sign} {left 0 1 bottom 1 1 right 2 -1 top 3 -1} {
        if {![dict exists $::strips $side $layer]} {
            continue
        }
        set deep [dict get $::depth $side]
        lset inner $index [expr {[lindex $inner $index] + $sign * $deep}]
        set along [expr {$side in {top bottom} ? [list $x0 $x1] : [list $y0 $y1]}]
        lassign $along first last
        set spans [list [list $first [expr {$first + $deep}]] [list [expr {$last - $deep}] $last]]
        if {[dict exists $::taken [list $side $layer]]} {
            lappend spans {*}[dict get $::taken [list $side $layer]]
        }
        set merged {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span from to
            set from [expr {max($from, $first)}]
            set to   [expr {min($to, $last)}]
            if {[llength $merged] && $from <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max($to, [lindex $merged end 1])}]
            } else {
                lappend merged [list $from $to]
            }
        }
        foreach span $merged {
            lappend rects [strip $side {*}$span $deep]
        }
    }
    return [linsert $rects 0 $inner]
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
