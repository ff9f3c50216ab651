set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

proc sram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# one buffer for each SRAM, a sibling of the buffer that clocks its S2 registers
set attached 0
foreach name [lsort -unique [lmap entry $::sram_clock_pins { lindex $entry 0 }]] {
  set sram [$block findInst $name]

  # leaves of the S2 registers, the one whose parent has most room first
  set best {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set leaf [[[$load getInst] findITerm CLK] getNet]
      set driver [sram_clock_driver $leaf]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      set leaf_buffer [$driver getInst]
      set parent {}
      foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set parent [$input getNet]
        }
      }
      if {$parent eq {}} {
        continue
      }
      set loads [llength [lmap sink [$parent getITerms] { expr {[$sink isInputSignal] ? $sink : [continue]} }]]
      if {$best eq {} || $loads < [lindex $best 2]} {
        set best [list $leaf_buffer $parent $loads]
      }
    }
  }
  if {$best eq {}} {
    error "clock: no S2 register leaf found for $name"
  }
  lassign $best leaf_buffer parent loads
  if {$loads >= $fanout_limit} {
    error "clock: the parent of $name's S2 leaf already drives $loads sinks"
  }

  # the sibling buffer, placed at the SRAM's clock pin
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  set box [[$sram findITerm A_CLK] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  foreach entry $::sram_clock_pins {
    lassign $entry inst pin
    if {$inst eq $name} {
      [$sram findITerm $pin] connect $net
    }
  }
  incr attached
}
global_connect
puts "clock: $attached SRAMs hung beside their S2 registers"
