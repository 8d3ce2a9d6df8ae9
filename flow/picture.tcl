source $::env(FLOW_SCRIPTS)/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
if {[info exists ::env(PICTURE_DEF)]} {
  set picture_def $::env(PICTURE_DEF)
  set picture_file $::env(PICTURE_FILE)
} else {
  set picture_def $flow_dir/5_detail_place.def
  set picture_file $flow_dir/$design.png
}
read_def $picture_def

# cells and macros without the supply wires; a routed layout keeps its signal wires
set hidden {met5 via4}
if {![info exists ::env(PICTURE_DEF)]} {
  lappend hidden met4 via3 met1 mcon
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$options $picture_file
