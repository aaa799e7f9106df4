# Layout picture of a placed block for the README: cells and macros, no wires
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
    save_image -resolution 0.8 $::env(PICTURE_PNG)
}
gui::show $view false
exit
