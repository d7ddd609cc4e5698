# ==============================================================================
# layout_picture.tcl : small PNG of a database for the README
# ==============================================================================

# usage: openroad -no_init -exit layout_picture.tcl
#   FDC_PICTURE_ODB, FDC_PICTURE_PNG, optional FDC_PICTURE_PIXELS (image height)
#   and FDC_PICTURE_ROUTING=1 to draw the signal wires

read_db $::env(FDC_PICTURE_ODB)

set pixels 600
if {[info exists ::env(FDC_PICTURE_PIXELS)]} {
    set pixels $::env(FDC_PICTURE_PIXELS)
}
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]

# The view is drawn by the GUI's own event loop, started without a window.
set ::picture_resolution [expr {$height / $pixels}]
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    if {![info exists ::env(FDC_PICTURE_ROUTING)]} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    save_image -resolution $::picture_resolution $::env(FDC_PICTURE_PNG)
} false
