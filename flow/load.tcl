# ============================================================================
# load.tcl
# Kit views and constraints for the OpenROAD stages
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Kit views, read in place
# ----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach vt [concat $vt_mapped $vt_repair_only] {
    foreach lib [slow_libs $vt] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# A constraint that matches nothing is only a warning in OpenSTA: stop on it.
proc read_constraints {mode} {
    utl::teeStringBegin
    read_sdc constraints/mie_$mode.sdc
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $messages]
    if {[llength $warnings]} {
        error "constraints/mie_$mode.sdc: [join $warnings "\n"]"
    }
}

proc set_parasitics {} {
    source $::platform_dir/setRC.tcl
    foreach {layer resistance capacitance} $::layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
    foreach {layer resistance} $::upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

# Stop the stage on the first count that must be zero.
proc require_zero {count what} {
    if {$count != 0} {
        error "$count $what"
    }
}
