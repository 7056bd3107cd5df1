# Picture of a database for the README and run records
# PICTURE_NETS=1 shows the routing too (for a routed database)
read_db $::env(PICTURE_DB)

# save_image needs the GUI's layout view, which opens here without a window
gui::show {
  if {![info exists ::env(PICTURE_NETS)] || $::env(PICTURE_NETS) ne "1"} {
    gui::set_display_controls "Nets/*" visible false
  }
  gui::fit
  save_image -resolution 0.25 $::env(PICTURE_FILE)
} false
