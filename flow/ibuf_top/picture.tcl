read_db $::env(BUILD_DIR)/final.odb

# The supply grid covers the die, so it is left out of the picture.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
save_image -width 640 $::env(BUILD_DIR)/reports/final.png
