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
# SRAM is clocked with the nearest register of its own clock.
set attached 0
foreach name [lsort -unique [lmap entry $::sram_clock_pins { lindex $entry 0 }]] {
  set sram [$block findInst $name]
  set root [lindex [lsearch -exact -inline -index 0 $::sram_clock_pins $name] 2]
  set box [[$sram findITerm A_CLK] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # The leaf whose parent has the fewest loads, or with SRAM_CLOCK_PARENT =
  # nearest, the one whose parent buffer stands nearest the clock pin. The
  # fewest loads can pick a light branch of small buffers far from the pin,
  # which then drives the long wire to it and clocks the SRAM late.
  set nearest_parent [expr {[info exists ::env(SRAM_CLOCK_PARENT)] && $::env(SRAM_CLOCK_PARENT) eq "nearest"}]
  set best {}
  set best_cost {}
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
      if {$leaf eq {}} {
        continue
      }
      if {$nearest_parent} {
        if {[lindex $leaf 2] >= $fanout_limit} {
          continue
        }
        lassign [[[sram_clock_driver [lindex $leaf 1]] getInst] getLocation] x y
        set cost [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      } else {
        set cost [lindex $leaf 2]
      }
      if {$best eq {} || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
  }
  set pins [lmap entry $::sram_clock_pins { expr {[lindex $entry 0] eq $name ? [lindex $entry 1] : [continue]} }]
  if {$best eq {}} {
    # Nearest register of the SRAM's own clock: a new buffer on its leaf net
    # takes over that register and the SRAM's clock pins, so the leaf keeps its
    # fanout and the SRAM is clocked one buffer after the registers.
    set nearest {}
    set neighbour {}
    foreach register [$block getInsts] {
      if {[$register findITerm CLK] eq "NULL" || [[$register getMaster] isBlock]} {
        continue
      }
      set net [[$register findITerm CLK] getNet]
      if {$net eq "NULL" || [sram_clock_driver $net] eq "NULL" || ![sram_clock_below $net $root]} {
        continue
      }
      lassign [$register getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
        set neighbour $register
      }
    }
    if {$neighbour eq {}} {
      error "clock: no register of its clock found for $name"
    }
    set leaf_net [[$neighbour findITerm CLK] getNet]
    set leaf_buffer [[sram_clock_driver $leaf_net] getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $leaf_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    [$neighbour findITerm CLK] disconnect
    [$neighbour findITerm CLK] connect $net
    foreach pin $pins {
      [$sram findITerm $pin] connect $net
    }
    lassign [$neighbour getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock: $name clocked with [$neighbour getName] behind leaf net [$leaf_net getName]"
    incr attached
    continue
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
  foreach pin $pins {
    [$sram findITerm $pin] connect $net
  }
  incr attached
}
global_connect
puts "clock: $attached SRAMs hung beside their registers' leaves"
