# The tree builder would give the SRAM clock pins a short branch of their own,
# about 0.9 ns ahead of the registers, which costs SRAM input hold and breaks
# the window of 0 to 0.2 ns before the S2 registers. The pins leave the clock
# net here and are hung beside their S2 registers' leaf after the tree is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}

# the clock's root: up through buffers and inverters to a gate or a port
proc sram_clock_root {net} {
  for {set depth 0} {$depth < 48} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || [[$driver getMaster] isBlock]} {
      return [$net getName]
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return [$net getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [$net getName]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [sram_clock_root [$iterm getNet]]]
    $iterm disconnect
  }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins held out of the tree"
