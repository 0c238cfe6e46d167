# ===========================================================================
# floorplan.tcl  outline, macro places, halos and taps
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_path 1_setup $design_name.odb]
source [file join $block_dir floorplan.tcl]

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site [$site getName]
source $tracks_tcl

# Macros by master and name
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] >= 0} {
        lappend macros $inst
    }
}

set placed {}
foreach {pattern orient x y} $macro_places {
    set found {}
    foreach inst $macros {
        if {[regexp -- $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    # An instance's halo box holds its four margins.
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
    lappend placed $inst
}
if {[llength $placed] != [llength $macros]} {
    error "[llength $macros] macros, [llength $placed] placed"
}

# Blockages
foreach area $soft_blockages {
    lassign [lmap value $area {expr {round($value * $dbu)}}] x0 y0 x1 y1
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}

# Taps, with rows cut at the halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $halo -halo_width_y $halo

save_stage 2_floorplan floorplan
