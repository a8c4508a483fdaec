# Picture of a placed database: macros, cells, pins and the supply straps.
# Run in openroad -gui with IMAGE_DB and IMAGE (a .png) set.
read_db $::env(IMAGE_DB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# About 800 pixels along the longer side
set box [[ord::get_db_block] getDieArea]
set longer [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
save_image -resolution [expr {$longer / 800.0}] $::env(IMAGE)
exit
