source $::env(FLOW_COMMON)/setup.tcl
read_db $build_dir/5_repair.odb

# PLACEMENT PICTURE
# Cells, macros and pins, without supply straps and rails, which hide the cells.
foreach {width name} {1400 placement.png 480 placement_small.png} {
  save_image -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names true} \
    $build_dir/$name
}
