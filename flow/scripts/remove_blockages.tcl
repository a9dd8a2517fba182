# Before the filler cells: the pin strips' placement blockages go, since filler placement leaves
# blocked sites empty, and an empty strip cuts the n-well between the taps at both row ends.
set block [ord::get_db_block]
set count 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr count
}
puts "placement blockages removed before filling: $count"
