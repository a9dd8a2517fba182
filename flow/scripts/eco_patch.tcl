# Metal-only patch of a routed top: spare cells rewired by the patch table, the touched nets routed again

read_db $::env(HZC_BASE_DB)
set block [ord::get_db_block]
if {[info exists ::env(HZC_TOOL_LATE_SETTINGS)] && $::env(HZC_TOOL_LATE_SETTINGS) ne ""} {
  source $::env(HZC_TOOL_LATE_SETTINGS)
}

# Every cell's place and master, to show afterwards that none changed
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    lappend state [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
  }
  return $state
}
set cells_before [cell_state $block]

# Patch table
set rows {}
set table [open $::env(HZC_PATCH_TABLE)]
while {[gets $table line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    error "patch table: unparsed line: $line"
  }
  if {[lindex $fields 0] eq "instance"} continue
  lappend rows $fields
}
close $table
if {[llength $rows] == 0} {
  error "patch table: no rows"
}

global_route -start_incremental

# A spare takes any pin; a cell of the base layout only moves an input to another net
set touched [dict create]
set spares [dict create]
foreach row $rows {
  lassign $row name pin net_name function
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch table: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch table: $name has no pin $pin"
  }
  set spare [string match spare_* $name]
  if {!$spare && ![$iterm isInputSignal]} {
    error "patch table: $name/$pin is not an input of a spare cell"
  }
  if {$spare} {
    dict set spares $name 1
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "patch table: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} continue

  # Spares are kept from the flow's repairs, and stay so once they carry logic
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  dict set touched $net_name 1
}

# Wires of every net whose pins changed are taken up and routed again
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $::env(HZC_ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

if {[cell_state $block] ne $cells_before} {
  error "a cell was added, removed, moved, flipped or resized"
}

set report [open $::env(HZC_ECO_REPORTS)/eco_patch.txt w]
puts $report "rows [llength $rows]"
puts $report "spare cells used [dict size $spares]"
puts $report "nets rerouted $rerouted"
foreach net_name [lsort [dict keys $touched]] {
  puts $report "net $net_name"
}
close $report
puts [exec cat $::env(HZC_ECO_REPORTS)/eco_patch.txt]

write_db $::env(HZC_ECO_DB)
