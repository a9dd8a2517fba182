# Pin sides of the derivative top, each beside the logic that it feeds. The partitions are not
# placed yet, so their places are worked out here as macro_place.tcl does.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc grid_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

set remap [[ord::get_db] findMaster hzc_remap]
set slice [[ord::get_db] findMaster hzc_slice]
set remap_width [expr {[$remap getWidth] / double($dbu)}]
set height [expr {[$slice getHeight] / double($dbu)}]
set south [grid_up $::env(HZC_SOUTH) 2.16]
set north [grid_up [expr {$south + $height + $::env(HZC_SPINE)}] 2.16]
set west [grid_up $::env(HZC_WEST) 0.432]
set logic_east [grid_up [expr {$west + $remap_width + $::env(HZC_GAP)}] 0.432]

# Primitive port along the remap's west edge, APB over the remap, the verdict at the spine's east
# end, and the update port with clock, reset, scan and test under the top's own logic region
set_io_pin_constraint -region left:[expr {$north + 1}]-[expr {$north + $height - 1}] -pin_names [ports_like prim_*]
set_io_pin_constraint -region top:[expr {$west + 1}]-[expr {$west + $remap_width - 1}] \
  -pin_names [ports_like {apb_* pclk presetn}]
set_io_pin_constraint -region right:[expr {$south + $height}]-$north -pin_names [ports_like verdict_*]
set_io_pin_constraint -region bottom:2-[expr {$logic_east - 2}] \
  -pin_names [ports_like {upd_* scan_* clk rst_n test_mode}]
