# Picture of the top: partitions and the table, with the clock's wiring on
# Metal2 to TopMetal1. Run through ORFS ('make run') with IMAGE_DB and
# IMAGE (a .png). Before detailed routing the H-tree's drawn nets are the
# only wires, so a database of the tree stage shows the H-tree alone.
read_db $::env(IMAGE_DB)

proc draw_clock {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false

  # About 700 pixels along the longer side
  set box [[ord::get_db_block] getDieArea]
  set longer [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
  save_image -resolution [expr {$longer / 700.0}] $::env(IMAGE)
}

# Display controls work only in the GUI, which runs hidden here
gui::show draw_clock false
