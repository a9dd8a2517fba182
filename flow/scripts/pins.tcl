# Pin sides of each level. The pin placer orders the pins within each region.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]

proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

switch $::env(DESIGN_NAME) {
  hzc_slice {
    set_io_pin_constraint -region bottom:* -pin_names [ports_like *]
  }
  hzc_remap {
    # Request and configuration pins take as much of the south edge as they need, from its east end
    set_io_pin_constraint -region left:* -pin_names [ports_like prim_*]
    set spine [ports_like {req_* cfg_*}]
    set pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($dbu)}]
    set start [expr {max(1.0, $width - 1.0 - 1.1 * $pitch * $::env(HZC_PIN_TRACKS) * [llength $spine])}]
    set_io_pin_constraint -region bottom:$start-[expr {$width - 1}] -pin_names $spine
    set_io_pin_constraint -region bottom:1-$start -pin_names [ports_like {clk rst_n scan_* test_mode}]
  }
  hzc_top {
    set_io_pin_constraint -region left:* -pin_names [ports_like prim_*]
    set_io_pin_constraint -region right:* -pin_names [ports_like verdict_*]
    set_io_pin_constraint -region top:* -pin_names [ports_like {apb_* pclk presetn}]
    set_io_pin_constraint -region bottom:* -pin_names [ports_like {upd_* scan_* clk rst_n test_mode}]
  }
}
