# Netlist of a placed level for the equivalence check, without the wiring that only scan uses

read_db $::env(HZC_ODB)
set block [ord::get_db_block]

# Scan outputs off. The RTL ties them low, so the reference leaves them out too.
set dropped 0
foreach port [$block getBTerms] {
  foreach pattern $::env(HZC_DROP_PORTS) {
    if {[string match $pattern [$port getName]]} {
      odb::dbBTerm_destroy $port
      incr dropped
      break
    }
  }
}
if {$dropped == 0} {
  utl::error FLW 750 "no port matches $::env(HZC_DROP_PORTS)"
}

proc source_of {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Partition scan inputs back to their ports. At the top each chain passes the top's own flops (and
# maybe a lockup latch) before it enters the first partition, whose pins the check compares.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![string match {scan_in*} $pin] || $net eq "NULL"} continue
    set source [source_of $net]
    if {$source eq "NULL"} continue
    set master [[$source getMaster] getName]
    if {![string match SDFH* $master] && ![string match DLL* $master]} continue
    set port [$block findBTerm $pin]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      utl::error FLW 751 "no port $pin for [$inst getName]/$pin"
    }
    $iterm disconnect
    $iterm connect [$port getNet]
    utl::info FLW 752 "[$inst getName]/$pin taken from $pin instead of [$source getName]"
  }
}

write_verilog $::env(HZC_NETLIST)
