source $::env(FLOW_SCRIPTS)/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $flow_dir/5_detail_place.def

# cells and macros without the supply wires
save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/met5 false} -display_option {Layers/via4 false} \
  -display_option {Layers/met4 false} -display_option {Layers/via3 false} \
  -display_option {Layers/met1 false} -display_option {Layers/mcon false} \
  $flow_dir/$design.png
