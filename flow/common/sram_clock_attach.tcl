set block [ord::get_db_block]
set fanout_limit 8

proc sram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sram_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# whether a clock net lies below the given root, through buffers and inverters
proc sram_clock_below {net root} {
  for {set depth 0} {$depth < 48} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [sram_clock_driver $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      return 0
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# leaf buffer of a register and its parent net, with the parent's load count
proc sram_clock_leaf {register} {
  set leaf [[$register findITerm CLK] getNet]
  set driver [sram_clock_driver $leaf]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    return {}
  }
  set leaf_buffer [$driver getInst]
  set parent [sram_clock_input $leaf_buffer]
  if {$parent eq "NULL"} {
    return {}
  }
  set loads [llength [lmap sink [$parent getITerms] { expr {[$sink isInputSignal] ? $sink : [continue]} }]]
  return [list $leaf_buffer $parent $loads]
}

# One buffer for each SRAM, a sibling of the leaf buffer that clocks the
# registers taking its read data, so that the SRAM is clocked with them. Where
# the read data reaches no register directly (the top's result banks), the
# nearest leaf on the SRAM's own clock with room in its parent is taken.
set attached 0
foreach name [lsort -unique [lmap entry $::sram_clock_pins { lindex $entry 0 }]] {
  set sram [$block findInst $name]
  set root [lindex [lsearch -inline -index 0 $::sram_clock_pins $name] 2]
  set box [[$sram findITerm A_CLK] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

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
      set leaf [sram_clock_leaf [$load getInst]]
      if {$leaf ne {} && ($best eq {} || [lindex $leaf 2] < [lindex $best 2])} {
        set best $leaf
      }
    }
  }
  if {$best eq {}} {
    set nearest {}
    foreach register [$block getInsts] {
      if {[$register findITerm CLK] eq "NULL" || [[$register getMaster] isBlock]} {
        continue
      }
      set leaf [sram_clock_leaf $register]
      if {$leaf eq {} || [lindex $leaf 2] >= $fanout_limit || ![sram_clock_below [lindex $leaf 1] $root]} {
        continue
      }
      lassign [$register getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
        set best $leaf
      }
    }
  }
  if {$best eq {}} {
    error "clock: no register leaf found for $name"
  }
  lassign $best leaf_buffer parent loads
  if {$loads >= $fanout_limit} {
    error "clock: the parent of $name's leaf already drives $loads sinks"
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
  $buffer setLocation $pin_x $pin_y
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
puts "clock: $attached SRAMs hung beside their registers' leaves"
