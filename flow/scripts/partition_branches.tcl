# Partition inputs on nets of the top's own logic
#
# Placement repair buffers such a net as one, and a partition pin can end many buffers deep in the
# top's tree (u_slice2/rst_n took 579 ps of its 570 ps budget so). Every such net is listed. Where
# its partition pins are named in HZC_BRANCH_PINS, they get a copy of the net's driving gate and a
# buffer tree of their own, both kept out of repair. A net driven by a register or a port gets a
# buffer at its root instead of the copy. Uses pin_place and build_tree of scan_stitch.tcl.

set block [ord::get_db_block]
set branch_pins [split $::env(HZC_BRANCH_PINS)]
set branch_buffer [[ord::get_db] findMaster $::env(HZC_BRANCH_BUFFER)]
if {$branch_buffer eq "NULL"} {
  utl::error FLW 791 "no master $::env(HZC_BRANCH_BUFFER)"
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && [string match BUF* [$master getName]]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Root of each partition input: up through buffers to the first other driver
set roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set driver [net_driver $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [net_driver $net]
    }
    dict lappend roots [$net getName] $iterm
  }
}

# Nets that also reach the top's own cells
set report [open $::env(HZC_OUT)/partition_branches.tsv w]
puts $report [join {net driver top_loads partition_pins pins branched} "\t"]
set branched 0
foreach name [lsort [dict keys $roots]] {
  set net [$block findNet $name]
  set pins [dict get $roots $name]
  set loads 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] getType] eq "CORE"} {
        incr loads
      }
    }
  }
  if {$loads == 0} continue
  set names [lsort -unique [lmap pin $pins { [$pin getMTerm] getName }]]
  set wanted [expr {[llength [lmap pin $names { if {$pin in $branch_pins} { set pin } else continue }]] > 0}]
  set driver [net_driver $net]
  set driver_name [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
  puts $report [join [list $name $driver_name $loads [llength $pins] [join $names ,] [expr {$wanted ? "yes" : "no"}]] "\t"]
  if {!$wanted} continue

  # The branch's own driver
  set prefix "[lindex $names 0]_partitions"
  set branch_net [odb::dbNet_create $block ${prefix}_out]
  set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$driver_inst ne "NULL" && ![[$driver_inst getMaster] isSequential]
      && [llength [lmap iterm [$driver_inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]] == 1} {
    set copy [odb::dbInst_create $block [$driver_inst getMaster] $prefix]
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $branch_net
    set anchor $driver_inst

    # The nets into the copy are kept too. Left free, repair rebuilt the one from the reset's AND
    # gate into a chain of 13 inverters along the top's reset tree, and the copy came 622 ps late.
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  } else {
    set copy [odb::dbInst_create $block $branch_buffer $prefix]
    [$copy findITerm A] connect $net
    [$copy findITerm Y] connect $branch_net
    set anchor $driver_inst
  }
  $copy setLocation {*}[expr {$anchor ne "NULL" ? [$anchor getLocation] : [pin_place [lindex $pins 0]]}]
  $copy setPlacementStatus PLACED

  foreach pin $pins {
    $pin disconnect
  }
  build_tree $block $branch_net $pins 2 $branch_buffer 0 ${prefix}_tree

  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
  utl::info FLW 792 "[llength $pins] partition pins of $name ([join $names ,]) on a branch of their own from [$copy getName]"
  incr branched
}
close $report
if {[llength $branch_pins] > 0 && $branched == 0} {
  utl::error FLW 793 "no net reaches partition pins named $branch_pins and cells of the top"
}
global_connect
