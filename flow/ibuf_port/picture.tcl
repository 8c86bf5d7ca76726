source $::env(SCRIPTS_DIR)/setup.tcl
read_db $build_dir/final.odb

# Fill and the supply straps are hidden, so that the cells and signal wires
# show in a small picture.
save_image -width 420 \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/reports/final.png
