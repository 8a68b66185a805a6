# ============================================================================
# repair.tcl
# Timing repair passes of the tree and ECO stages
# ============================================================================

# Banned cells stay out of every repair. SLVT joins setup repair only, so
# that its share stays low, and the kit's hold buffers join hold repair
# only, because the general ban on fractional-drive cells would leave it
# plain buffers of about 12 ps at the fast corner.
proc restrict_cells {} {
    set banned {}
    foreach pattern $::dont_use_cells {
        lappend banned {*}[get_lib_cells -quiet */$pattern]
    }
    set ::slvt_cells {}
    foreach vt $::vt_repair_only {
        lappend ::slvt_cells {*}[get_lib_cells -quiet */*_ASAP7_75t_[dict get $::vt_suffix $vt]]
    }
    set ::hold_cells [get_lib_cells -quiet [lmap pattern $::hold_buffer_cells {string cat */ $pattern}]]
    set_dont_use [concat $banned $::slvt_cells $::hold_cells]
}

# The last sizing pass over every failing endpoint is left out: on a design
# far from timing it ran past an hour at a few seconds a move.
proc repair_setup {margin share iterations {passes ""} args} {
    if {$passes eq ""} {
        set passes $::setup_repair_passes
    }
    unset_dont_use $::slvt_cells
    repair_timing -setup -setup_margin $margin -repair_tns $share \
        -max_passes $passes -max_iterations $iterations {*}$args \
        -skip_last_gasp -verbose
    set_dont_use $::slvt_cells
}

# Hold is repaired with scan_en free, so that the shift paths into SI are
# repaired along with the functional ones. Repair stops with RSZ-0060 at
# the buffer cap, which the return value reports. Any other error stops
# the stage.
proc repair_hold {} {
    unset_case_analysis [get_ports $::scan_enable_port]
    unset_dont_use $::hold_cells
    set capped 0
    if {[catch {repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent -verbose} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        set capped 1
    }
    set_dont_use $::hold_cells
    set_case_analysis 0 [get_ports $::scan_enable_port]
    return $capped
}
