# Layout picture of a block for the README: cells and macros, and with
# PICTURE_WIRES=1 the signal routing as well
# Run as: PICTURE_DB=... PICTURE_PNG=... QT_QPA_PLATFORM=offscreen openroad -no_splash flow/lib/picture.tcl

read_db $::env(PICTURE_DB)

set view {
    gui::fit
    gui::set_display_controls "*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible false
    if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
        gui::set_display_controls "Shape Types/Routing/*" visible true
        gui::set_display_controls "Layers/*" visible true
    }
    save_image -resolution [expr {[info exists ::env(PICTURE_RES)] ? $::env(PICTURE_RES) : 0.8}] $::env(PICTURE_PNG)
}
gui::show $view false
exit
