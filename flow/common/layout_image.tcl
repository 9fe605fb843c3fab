# Layout picture

# Load the database, then draw it again from the GUI's own event loop
if {![info exists ::layout_image_drawing]} {
    read_db $::env(IMAGE_DB)
    set ::layout_image_drawing 1
    gui::show "source [info script]" false
    exit
}

# Show cells, pins and signal routing, without the supply nets
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Show the clock nets alone when asked
if {[info exists ::env(IMAGE_CLOCK)] && $::env(IMAGE_CLOCK)} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
}

# Write about 600 pixels of height
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 600.0}] [file normalize $::env(IMAGE_FILE)]
