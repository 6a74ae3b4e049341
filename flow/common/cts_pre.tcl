# the tree builder would give the macros a tree of their own that arrives
# well before the flops, so their clock pins leave the clock net here and
# join a register leaf once the tree is built
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins held out of the tree"

