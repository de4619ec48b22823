# Picture of the spare revision, drawn as flow/picture.tcl draws a layout
# but over exactly the die, so that scripts/spare_picture.py can mark the
# islands on it
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(LAYOUT_IMAGE)
puts "SPARE: picture area $area"
