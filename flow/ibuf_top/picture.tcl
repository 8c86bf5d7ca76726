read_db $::env(BUILD_DIR)/final.odb

# Fill and the supply grid, which covers the die, are hidden, so that the
# cells and signal wires show in a small picture.
save_image -width 640 \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/reports/final.png
