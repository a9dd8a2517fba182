# Before the clock tree: the SRAM clock pins taken off the clock

# The router's own settings for this level from here on, if any
if {[info exists ::env(HZC_TOOL_LATE_SETTINGS)] && $::env(HZC_TOOL_LATE_SETTINGS) ne ""} {
  source $::env(HZC_TOOL_LATE_SETTINGS)
}

# The tree builder would give the SRAMs a macro tree of their own, clocked far from the flops.
# Their clock pins come off the net here and go back onto a leaf of the register tree afterwards.
set ::hzc_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![sta::is_clock $pin]} continue
    lappend ::hzc_macro_clocks $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins off the tree: [llength $::hzc_macro_clocks]"
