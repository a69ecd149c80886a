# Pictures of a placed level from its DEF, without the supply nets and rails;
# a long die also gets a closer picture of its east end

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false}]

save_image -resolution [expr { max($width, $height) / 4000.0 }] {*}$options $::env(LAYOUT_PNG)
if { $width > 4 * $height } {
  set east [expr { min($width, 3 * $height) }]
  save_image -area [list [expr { $width - $east }] 0 $width $height] -resolution [expr { $east / 2000.0 }] \
    {*}$options [file rootname $::env(LAYOUT_PNG)]_east.png
}
