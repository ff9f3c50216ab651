# The tree builder would give the SRAM clock pins a short branch of their own,
# about 0.9 ns ahead of the registers, which costs SRAM input hold and breaks
# the window of 0 to 0.2 ns before the S2 registers. The pins leave the clock
# net here and are hung beside their S2 registers' leaf after the tree is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins held out of the tree"
