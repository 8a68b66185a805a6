# ============================================================================
# floorplan.tcl
# Outline, macros, pins and tap cells of mie
# ============================================================================

source flow/load.tcl
read_db [checkpoint scan]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc to_grid {value pitch {direction down}} {
    set steps [expr {$value / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {round($steps * $pitch * 1000) / 1000.0}]
}

# Instances of one master, in the order of their names, so that bank b
# gets macros 2b and 2b+1 whatever the hierarchy is called.
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $target_util}]

# Die of height h and width a*h, with the core inset by the margin m:
# (a*h - 2m)(h - 2m) = core area, solved for h and rounded to whole rows.
set a $aspect_ratio
set m $core_margin
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_target}]
set netlist_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set netlist_height [expr {round($netlist_height / $row_height) * $row_height}]
set die_height $frozen_die_height
set die_width  [expr {$a * $die_height}]
set core_lx $m
set core_ly $m
set core_ux [expr {$die_width - $m}]
set core_uy [expr {$die_height - $m}]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site $site_name
source $track_script

# ----------------------------------------------------------------------------
# Data row
# ----------------------------------------------------------------------------

# Macro origins sit on the M4 track and row grid in y and on the site grid
# in x, so that every pin is on track in both orientations.
set y_grid $macro_y_grid
set data_list   [macros_of $data_macro]
set tag_list    [macros_of $tag_macro]
set summary_list [macros_of $summary_macro]
set data_width  [microns [[[lindex $data_list 0] getMaster] getWidth]]
set data_height [microns [[[lindex $data_list 0] getMaster] getHeight]]
if {[llength $data_list] != 2 * $data_pairs || [llength $tag_list] != 2 || [llength $summary_list] != 2} {
    error "expected [expr {2 * $data_pairs}] data, 2 tag and 2 summary macros"
}

set data_y [to_grid [expr {$core_ly + $south_band}] $y_grid up]
set data_top [expr {$data_y + $data_height}]
if {$data_top > $core_uy - $north_band} {
    error "the data row leaves a north band of [format %.1f [expr {$core_uy - $data_top}]] um"
}

# West to east: four data pairs, the tag and summary group, four data pairs.
# Each pair faces its pins into a shared channel. In the group the tags face
# each other and each summary faces the back of its tag, so the band keeps
# every routing layer over the request pipeline.
set row {}
for {set pair 0} {$pair < $data_pairs} {incr pair} {
    if {$pair == $data_pairs / 2} {
        lappend row [list [lindex $summary_list 0] MY] centre
        lappend row [list [lindex $tag_list 0] MY] centre
        lappend row [list [lindex $tag_list 1] R0] centre
        lappend row [list [lindex $summary_list 1] R0] gap
    }
    lappend row [list [lindex $data_list [expr {2 * $pair}]] MY] channel
    lappend row [list [lindex $data_list [expr {2 * $pair + 1}]] R0] gap
}
set row [lrange $row 0 end-1]

set macro_width 0.0
set gap_count 0
set centre_count 0
foreach {item space} [concat $row {{}}] {
    set macro_width [expr {$macro_width + [microns [[[lindex $item 0] getMaster] getWidth]]}]
    if {$space eq "gap"} {
        incr gap_count
    } elseif {$space eq "centre"} {
        incr centre_count
    }
}
set spare [expr {$core_ux - $core_lx - $macro_width - $centre_count * $centre_channel}]
set pin_channel [expr {min($max_pin_channel, ($spare - $gap_count * $min_pair_gap) / $data_pairs)}]
set pair_gap [expr {($spare - $data_pairs * $pin_channel) / $gap_count}]
if {$pin_channel < $min_pin_channel} {
    error "pin channels of [format %.2f $pin_channel] um are under $min_pin_channel um"
}

# Every macro stands on the bottom of the row, so that the rows over the
# tags and summaries open into the band. Each origin rounds up to the
# site grid from its exact place, so rounding never adds up along the row,
# and the last macro is flush with the east core edge.
set space_width [dict create channel $pin_channel centre $centre_channel gap $pair_gap {} 0.0]
set x $core_lx
set taken $core_lx
foreach {item space} [concat $row {{}}] {
    lassign $item inst orient
    set width  [microns [[$inst getMaster] getWidth]]
    set y $data_y
    set origin [to_grid [expr {max($x, $taken)}] $site_width up]
    set taken [expr {$origin + $width}]
    if {$space eq ""} {
        set origin [to_grid [expr {$core_ux - $width}] $site_width down]
    }
    place_macro -macro_name [$inst getName] -location [list $origin $y] -orientation $orient
    set x [expr {$x + $width + [dict get $space_width $space]}]
}
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set north_lx [expr {$centre_x - $north_pin_span / 2.0}]
set north_ux [expr {$centre_x + $north_pin_span / 2.0}]

foreach inst [concat $data_list $tag_list $summary_list] {
    $inst setPlacementStatus FIRM
}

# Rows within the halo of a macro are cut, which also keeps the taps clear.
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $endcap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each edge carries its port group in name order, evenly spread over the
# span that faces its logic, so that the neighbours can rely on the order.
# Top and bottom pins skip the M5 tracks under the supply straps.
set band_ly  [expr {$data_top + $macro_halo}]
set spans [dict create \
    top    [list $north_lx $north_ux] \
    bottom [list [expr {$centre_x - $south_pin_span / 2.0}] [expr {$centre_x + $south_pin_span / 2.0}]] \
    right  [list $band_ly [expr {$core_uy - 1.0}]] \
    left   [list $band_ly [expr {$core_uy - 1.0}]]]

set track_pitch $pin_track_pitch
set track_offset $pin_track_offset
set pin_length 0.192
lassign $strap_m5 strap_width strap_spacing strap_pitch strap_offset
set strap_span [expr {2 * $strap_width + $strap_spacing + 2 * $track_pitch}]

# The strap offset is the centre of the VDD strap.
proc under_strap {x} {
    set along [expr {fmod($x - $::core_lx - $::strap_offset + $::strap_width / 2.0 + $::track_pitch, $::strap_pitch)}]
    return [expr {$along < $::strap_span}]
}

set groups {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    foreach {prefix side} $pin_sides {
        if {[string match $prefix* $name]} {
            dict lappend groups $side $name
        }
    }
}

# A pin pushed off a strap track must not land on its neighbour's track.
set taken [dict create]
dict for {group names} $groups {
    set names [lsort -dictionary $names]
    lassign [dict get $spans $group] from to
    set step [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        set index [expr {round(($position - $track_offset) / $track_pitch)}]
        set track [expr {$track_offset + $index * $track_pitch}]
        switch -- $group {
            top {
                while {[under_strap $track] || [dict exists $taken $group $index]} {
                    incr index
                    set track [expr {$track_offset + $index * $track_pitch}]
                }
                dict set taken $group $index 1
                place_pin -pin_name $name -layer $pin_layer_ver -location [list $track [expr {$die_height - $pin_length / 2}]] \
                    -pin_size [list 0.024 $pin_length]
            }
            bottom {
                while {[under_strap $track] || [dict exists $taken $group $index]} {
                    incr index
                    set track [expr {$track_offset + $index * $track_pitch}]
                }
                dict set taken $group $index 1
                place_pin -pin_name $name -layer $pin_layer_ver -location [list $track [expr {$pin_length / 2}]] \
                    -pin_size [list 0.024 $pin_length]
            }
            right {
                place_pin -pin_name $name -layer $pin_layer_hor -location [list [expr {$die_width - $pin_length / 2}] $track] \
                    -pin_size [list $pin_length 0.024]
            }
            default {
                place_pin -pin_name $name -layer $pin_layer_hor -location [list [expr {$pin_length / 2}] $track] \
                    -pin_size [list $pin_length 0.024]
            }
        }
        set position [expr {$position + $step}]
    }
}

# ----------------------------------------------------------------------------
# Checkpoint and report
# ----------------------------------------------------------------------------

set channel [open $report_dir/floorplan.rpt w]
puts $channel "Floorplan of $top_module"
puts $channel ""
puts $channel [format "%-26s %10.1f um2" "standard cell area" $cell_area]
puts $channel [format "%-26s %10.1f um2" "macro area" $macro_area]
puts $channel [format "%-26s %10.2f" "target utilisation" $target_util]
puts $channel [format "%-26s %10.1f um2" "core area, target" $core_target]
puts $channel [format "%-26s %10.1f um2" "core area" $core_area]
puts $channel [format "%-26s %10.2f %%" "utilisation" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $channel [format "%-26s %10.3f x %.3f um" "die, frozen" $die_width $die_height]
puts $channel [format "%-26s %10.3f x %.3f um" "die, from this netlist" [expr {$a * $netlist_height}] $netlist_height]
puts $channel [format "%-26s %10.3f x %.3f um" "core" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts $channel [format "%-26s %10.2f" "aspect ratio" [expr {$die_width / $die_height}]]
puts $channel [format "%-26s %10.2f um" "pin channel" $pin_channel]
puts $channel [format "%-26s %10.2f um" "gap between pairs" $pair_gap]
puts $channel [format "%-26s %10.2f um" "south band" [expr {$data_y - $core_ly}]]
puts $channel [format "%-26s %10.2f um" "north band" [expr {$core_uy - $data_top}]]
puts $channel ""
puts $channel [format "%-56s %-18s %8s %8s %6s" instance master x y orient]
foreach inst [concat $data_list $tag_list $summary_list] {
    set box [$inst getBBox]
    puts $channel [format "%-56s %-18s %8.3f %8.3f %6s" [$inst getName] [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
close $channel

# The floorplan check reads the starting cell area back from the database.
odb::dbDoubleProperty_create $block scan_cell_area $cell_area
write_db [checkpoint floorplan]
