# Scan flop swap: every functional flop becomes an SDFHx1 of its own Vt.
# The reset synchronizers' DFFASRHQNx1 stay, since no scan flop has an asynchronous set or clear.
# SI is left open here and stitched by location after global placement.

set block [ord::get_db_block]

# The router's own settings for this level, if any
if {[info exists ::env(HZC_TOOL_SETTINGS)] && $::env(HZC_TOOL_SETTINGS) ne ""} {
  source $::env(HZC_TOOL_SETTINGS)
}
set db [ord::get_db]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 720 "no scan_en port"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(.+)$} $master -> vt]} {
    if {[string match DFF* $master]} {
      utl::error FLW 721 "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}

utl::info FLW 722 "$swapped flops swapped for SDFHx1, $kept reset synchronizer flops kept"
