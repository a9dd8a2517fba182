# Before the clock tree: the SRAM clock pins taken off the clock

# The router's own settings for this level from here on, if any
if {[info exists ::env(HZC_TOOL_LATE_SETTINGS)] && $::env(HZC_TOOL_LATE_SETTINGS) ne ""} {
  source $::env(HZC_TOOL_LATE_SETTINGS)
}

# The tree builder would give the SRAMs a macro tree of their own, clocked far from the flops.
# Their clock pins come off the net here and go back onto a leaf of the register tree afterwards.
# An SRAM behind its own clock gate keeps the gate, and the gate's clock pin comes off instead.
set ::hzc_macro_clocks {}
set ::hzc_bank_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![sta::is_clock $pin]} continue
    set gate NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        set gate [$other getInst]
      }
    }
    if {$gate ne "NULL"} {
      lappend ::hzc_bank_gates [list $gate $iterm]
      [$gate findITerm CLK] disconnect
    } else {
      lappend ::hzc_macro_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins off the tree: [llength $::hzc_macro_clocks], gated SRAM clocks off the tree: [llength $::hzc_bank_gates]"
