# The tree builder would give the macros a tree of their own that arrives
# well before the flops, and the spare flops leaves of their own. Their clock
# pins leave the clock net here and join the nearest register leaf once the
# tree is built. A hardened block at the level above stays in the tree, which
# balances it by its own insertion delay.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && $::env(CTS_HOLD_MACROS)} {
    set pattern {^[rw]?clk$}
  } elseif {[string match spare_* [$inst getName]] && [string match SDF* [$master getName]]} {
    set pattern {^CLK$}
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::macro_clock_pins] macro and spare flop clock pins held out of the tree"
