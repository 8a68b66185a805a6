# ============================================================================
# rotated_macro.tcl
# Placed database with one data macro turned round
# ============================================================================

source flow/settings.tcl
read_db [checkpoint place]

set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $data_macro} {
        dict set names [$inst getName] $inst
    }
}
set inst [dict get $names [lindex [lsort -dictionary [dict keys $names]] 0]]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation {*}$location
$inst setPlacementStatus FIRM

write_db $build_dir/tests/rotated_macro.odb
