source $::env(FLOW_COMMON)/setup.tcl
set picture [expr {[info exists ::env(FLOW_IMAGE)] ? $::env(FLOW_IMAGE) : "placement"}]

if {$picture eq "placement"} {
  # PLACEMENT PICTURE
  # Cells, macros and pins, without supply straps and rails, which hide the cells.
  read_db $build_dir/5_repair.odb
  foreach {width name} {1400 placement.png 480 placement_small.png} {
    save_image -width $width \
      -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      -display_option {Misc/Instances/Names true} \
      $build_dir/$name
  }
} else {
  # ROUTED PICTURE
  # Signal and clock wires over the cells, with the supply straps left out
  # and fill cells hidden.
  read_db $build_dir/8_final.odb
  foreach {width name} {1400 routed.png 480 routed_small.png} {
    save_image -width $width \
      -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      -display_option {{Instances/Physical/Fill cell} false} \
      $build_dir/$name
  }
}
