# Layout picture for the run records
# DATABASE=build/prach_bank/placed.odb IMAGE=runs/images/NAME.png RESOLUTION=3 \
#   QT_QPA_PLATFORM=offscreen openroad -no_splash -exit release/1.3/scripts/layout_image.tcl
# RESOLUTION is in um per pixel.

if {![info exists ::layout_image_drawing]} {
  set ::layout_image_drawing 1
  read_db $::env(DATABASE)
  gui::show "source [file normalize [info script]]" false
} else {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible [expr {[info exists ::env(ROUTING)] && $::env(ROUTING)}]
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
}
