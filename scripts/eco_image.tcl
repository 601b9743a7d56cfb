# Picture of the release 1.4 ECO: the routed top along the channel that
# holds the register file and the result registers, with the ECO's cells
# highlighted and the wires hidden.
set eco_dir $::env(ECO_BUILD)
read_db $eco_dir/8_final.odb
set channel [open $eco_dir/eco_cells.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
foreach name $names {
  gui::highlight_inst $name 0
}
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false}}
save_image -width 900 -area {55 120 135 370} {*}$options $eco_dir/eco_detail.png
