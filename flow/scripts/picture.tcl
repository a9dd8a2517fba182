# Picture of a placed level from its DEF, without the supply grid, its longer side HZC_IMAGE_SIZE pixels

foreach lef $::env(HZC_LEFS) {
  read_lef $lef
}
read_def $::env(HZC_DEF)

set die [[ord::get_db_block] getDieArea]
set width [expr {round($::env(HZC_IMAGE_SIZE) * min(1.0, [$die dx] / double([$die dy])))}]
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(HZC_IMAGE)
