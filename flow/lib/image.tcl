# ===========================================================================
# image.tcl  picture of a stage's DEF
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach path $macro_lefs {
    read_lef $path
}
read_def $::env(IMAGE_DEF)

# The grid view shows the supply wires, the cell view hides them.
set view [list \
    "gui::set_display_controls {Misc/Instances/*} visible false" \
    "gui::set_display_controls {Misc/Scale bar} visible true" \
    "gui::set_display_controls {Instances/*} visible true"]
if {[setting IMAGE_VIEW grid] eq "cells"} {
    lappend view \
        "gui::set_display_controls {Nets/Power} visible false" \
        "gui::set_display_controls {Nets/Ground} visible false"
}

# The picture is drawn once the viewer is up, without a window.
set resolution [setting IMAGE_RESOLUTION 2.0]
lappend view "gui::fit" [list save_image -resolution $resolution $::env(IMAGE_PNG)]
gui::show [join $view "\n"] false
