# ============================================================================
# asap7.tcl
# ASAP7 technology set-up shared by every block
# ============================================================================

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------

# The platform is read in place, never copied.
set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set liberty_dir      $platform_dir/lib/NLDM
set tech_lef         $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs        [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set cell_gds         [list \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_template   $platform_dir/KLayout/asap7.lyt

# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------

# Entries of flow/cells/NAME.txt, each a list of its first fields. The rest
# of the line is the entry's reason, which every entry must give.
proc read_cell_list {name fields} {
    set path flow/cells/$name.txt
    set channel [open $path]
    set entries {}
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] <= $fields} {
            close $channel
            error "$path: no reason given for '$line'"
        }
        lappend entries [lrange $words 0 [expr {$fields - 1}]]
    }
    close $channel
    return $entries
}

set dont_use_cells   [concat {*}[read_cell_list dont_use 1]]

# Vt flavours by cell suffix, those that synthesis maps to and those left
# to setup repair
set vt_suffix        {}
set vt_mapped        {}
set vt_repair_only   {}
foreach entry [read_cell_list vt 3] {
    lassign $entry class suffix use
    lappend vt_suffix $class $suffix
    switch -- $use {
        mapped  { lappend vt_mapped $class }
        repair  { lappend vt_repair_only $class }
        default { error "flow/cells/vt.txt: unknown use $use of $class" }
    }
}

set scan_swap        [concat {*}[read_cell_list scan 2]]

set clock_cells      [concat {*}[read_cell_list clock 2]]
set clock_gate_pins  ENA:CLK:GCLK
set clock_gate_test_pin   SE
set clock_gate_cell  [list [dict get $clock_cells synthesis_gate] $clock_gate_pins]
set clock_gate_split_cell [dict get $clock_cells group_gate]
set register_group_buffer [dict get $clock_cells group_buffer]
set clock_buffer     [dict get $clock_cells tree_buffer]
set clock_root       [dict get $clock_cells tree_root]

set hold_buffer_cells [concat {*}[read_cell_list hold 1]]
set fill_cells       [concat {*}[read_cell_list fill 1]]

# The kit has no end cap of its own, so the tap cell ends every row.
set tap_cell         TAPCELL_ASAP7_75t_R
set endcap_cell      TAPCELL_ASAP7_75t_R
set tap_distance     25
set tie_high         {TIEHIx1_ASAP7_75t_L H}
set tie_low          {TIELOx1_ASAP7_75t_L L}
set physical_cells   {TAPCELL* FILLER*}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# process, supply (V) and temperature (C) of each corner, as its Liberty
# states them
set corner_conditions {
    slow    {SS 0.63 100}
    typical {TT 0.70 25}
    fast    {FF 0.77 0}
}

# corners that the flow times and repairs
set corners          {slow fast}

# The cell views of one release, picked at SS and renamed for the others
proc slow_libs {vt} {
    return [lsort [glob $::liberty_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*]]
}

proc typical_libs {vt} {
    return [lmap lib [slow_libs $vt] {string map {_SS_ _TT_} $lib}]
}

proc fast_libs {vt} {
    return [lmap lib [slow_libs $vt] {string map {_SS_ _FF_} $lib}]
}

# Time both corners in one session. load.tcl has read the slow views
# already, so the fast views join them and each corner names its own set.
# The macros have a typical view only, which serves both corners.
proc define_slow_fast {} {
    set slow {}
    set fast {}
    foreach vt [concat $::vt_mapped $::vt_repair_only] {
        lappend slow {*}[slow_libs $vt]
        lappend fast {*}[fast_libs $vt]
    }
    foreach lib $fast {
        read_liberty $lib
    }
    define_scene slow -mode default -liberty [concat $slow $::macro_libs]
    define_scene fast -mode default -liberty [concat $fast $::macro_libs]
}

# ----------------------------------------------------------------------------
# Rows, tracks and layers
# ----------------------------------------------------------------------------

set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054
set track_script     $platform_dir/openRoad/make_tracks.tcl

# Pins on M4 and M5 sit on their tracks of 0.048 um from 0.012 um. Macro
# origins step by 2.16 um in y, the least multiple of the M4 pitch and the
# row height.
set pin_track_pitch  0.048
set pin_track_offset 0.012
set macro_y_grid     2.16

set top_signal_layer M7
set supply_layers    {M8 M9}

# followpin rails on M1 and M2, one each cell row edge
set rail_width       0.018
set rail_pitch       0.54

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves every corner.
set rcx_rules        $platform_dir/rcx_patterns.rules

# Signal layer RC per um of global route, resistance in kohm and capacitance
# in fF. Each capacitance is the layer's OpenRCX total over its length in a
# fresh global route, on the routed database of trial T5 (route stage, M7
# straps at 10.8 um). On trial R1's routing every layer then lies within
# 1.8% of OpenRCX. The resistances are those of run P13, which the
# correlation does not judge per layer. A fit on run P20's final database,
# whose ECO stage had rerouted every net, put M5 and M7 18% over the route
# stage's extraction.
set layer_rc {
    M2 2.111e-02 1.292e-01
    M3 3.257e-02 1.829e-01
    M4 1.952e-02 2.260e-01
    M5 1.977e-02 1.772e-01
    M6 1.210e-02 2.289e-01
    M7 1.260e-02 1.773e-01
}

# placement estimate, the mean of M2 to M7 weighted by the lengths of trial T5
set signal_wire_rc   {2.092e-02 1.871e-01}

# Give M8 and M9 the extraction rules' resistance, because the kit leaves them
# at zero and the drop analysis stops on that (PSM-0021).
set upper_layer_rc   {M8 8.4e-3 M9 8.9e-3}
