read_db $::env(PICTURE_ODB)

# Routing view with the supply nets hidden, about 1,000 pixels over the die's height
set view {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    save_image -resolution 0.1814 $::env(PICTURE_PNG)
}
gui::show $view false
