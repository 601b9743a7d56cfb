source $::env(FLOW_COMMON)/setup.tcl
read_db $build_dir/5_repair.odb

# PLACEMENT PICTURE
# Cells, macros and pins, without supply straps and rails, which hide the cells.
save_image -width 1400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names true} \
  $build_dir/placement.png
