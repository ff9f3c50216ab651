source flow/eco/load.tcl
source $::env(ECO_PATCH)
file delete $::env(ECO_NOTES)
eco_timing start

# start layout, for the later steps' comparison
set out [open $::env(ECO_START_CELLS) w]
foreach inst [$block getInsts] {
  puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $out
set out [open $::env(ECO_START_NETS) w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  puts $out [list [$net getName] [lsort $pins]]
}
close $out

proc buffer_like {master} {
  regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# boundary nets of the copied cones
set nets {}
set ties 0
foreach entry $eco_nets {
  lassign $entry id kind name pin
  switch $kind {
    new {
      if {[$block findNet $id] ne "NULL"} {
        error "eco: the start layout already holds a net $id"
      }
      dict set nets $id [odb::dbNet_create $block $id]
    }
    pin {
      set inst [eco_inst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name in the start layout"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name ([[$inst getMaster] getName]) has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $id]
        $iterm connect $net
      }
      dict set nets $id $net
    }
    port {
      # behind the input buffer that the flow puts on every input, and any
      # hold buffer ahead of it: the end of the port's chain of lone buffers
      set net [[$block findBTerm $name] getNet]
      while 1 {
        set loads [lmap iterm [$net getITerms] {
          expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"
                ? $iterm : [continue]}
        }]
        set cell [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
        if {$cell eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
          break
        }
        set net [[$cell findITerm X] getNet]
      }
      dict set nets $id $net
    }
    const {
      set master [expr {$name eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_[incr ties]]
      set net [odb::dbNet_create $block $id]
      [$tie findITerm [expr {$name eq "1" ? "L_HI" : "L_LO"}]] connect $net
      dict set nets $id $net
    }
  }
}

# changed sinks leave their old cones
set touched {}
set rewired 0
foreach entry $eco_sinks {
  lassign $entry kind name pin id
  if {$kind eq "pin"} {
    set iterm [[eco_inst $name] findITerm $pin]
  } else {
    # an output port keeps the flow's output buffer, whose input is rewired
    set iterm [driver_of [[$block findBTerm $name] getNet]]
    set iterm [[$iterm getInst] findITerm A]
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $id]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
  }
  incr rewired
}

# gates of the new cones
set added 0
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin id} $connections {
    [$inst findITerm $pin] connect [dict get $nets $id]
  }
  incr added
}

# new registers, with the synthesized cell until the swap below
set registers {}
foreach entry $eco_registers {
  lassign $entry name master class connections
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  foreach {pin id} $connections {
    [$inst findITerm $pin] connect [dict get $nets $id]
  }
  lappend registers [list [$inst getName] $class]
}

# Registers that the patch removes leave their scan chain first: the next
# stage takes their scan input.
set removed {}
foreach name $eco_removed {
  set inst [eco_inst $name]
  set scan_input [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] in {SCD D} && $iterm ne [$inst findITerm Q]} {
      set load [$iterm getInst]
      if {[$load findITerm SCD] ne "NULL" || [string match top_scan_* [$load getName]]} {
        $iterm disconnect
        $iterm connect $scan_input
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend touched [$net getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}

# dead gates and their repair buffers, back from the old cones
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

set removed_nets 0
while {[llength $touched]} {
  set net [$block findNet [lindex $touched end]]
  set touched [lrange $touched 0 end-1]
  if {$net eq "NULL" || [live_loads $net] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend touched [$input getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  incr removed_nets
  odb::dbNet_destroy $net
}
puts "eco: $rewired sinks rewired, $added gates and [llength $registers] registers added, [llength $removed] cells and $removed_nets nets removed"

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    set is_new([$inst getName]) 1
  }
}
foreach entry $registers {
  set is_register([lindex $entry 0]) 1
}
source flow/common/scan_swap.tcl

proc neighbours {inst {inputs_only 0}} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {$inputs_only && ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      # a shared input joins its driver only, so that wide nets do not pull every new cell to their middle
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
        continue
      }
      lappend found [list cell $cell]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend found [list point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $found
}

# Legal places, one cell after the other: each takes the free sites nearest
# the mean of its neighbours that already stand, the gates next to present
# cells first. Registers come last and stand by the gates that drive them,
# away from those that compare the event inputs, because their own paths have
# a whole cycle and the inputs' less than half of one.
remove_fillers
source flow/eco/place.tcl
free_sites [array get is_new]

# Each new register takes the reset and scan enable of the nearest present
# register with the same clock and reset, and stands by the gates that drive
# it. The new registers of a clock get leaf buffers of their own, in groups of
# the flow's cluster size, since the kit's fanout limit of 8 binds the leaves
# too. Joined to present leaves, new registers up to 290 um from the leaf's
# driver took the clock slew to 188 ps at the typical corner, against 150.
set leaf_size $::env(CTS_CLUSTER_SIZE)
set classes [concat {*}$eco_classes]
set register_class {}
foreach entry $registers {
  dict set register_class {*}$entry
}

proc nearest_partner {x y names} {
  set best NULL
  set best_distance {}
  foreach name $names {
    set other [eco_inst $name]
    if {$other eq "NULL"} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

set partners {}
set standing {}
set waiting [lsort [array names is_new]]
while {[llength $waiting]} {
  set ready {}
  set rest {}
  foreach name $waiting {
    set inst [$block findInst $name]
    set anchored [expr {[info exists is_register($name)] ? 0 : 1}]
    if {$anchored} {
      set anchored 0
      foreach neighbour [neighbours $inst] {
        if {[lindex $neighbour 0] eq "point"} {
          set anchored 1
          break
        }
        set other [[lindex $neighbour 1] getName]
        if {![info exists is_new($other)] || [dict exists $standing $other]} {
          set anchored 1
          break
        }
      }
    }
    if {$anchored} {
      lappend ready $name
    } else {
      lappend rest $name
    }
  }
  if {![llength $ready]} {
    set ready $rest
    set rest {}
  }
  foreach name $ready {
    set inst [$block findInst $name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach neighbour [neighbours $inst [info exists is_register($name)]] {
      if {[lindex $neighbour 0] eq "point"} {
        lassign [lrange $neighbour 1 2] x y
      } else {
        set other [lindex $neighbour 1]
        if {[info exists is_new([$other getName])] && ![dict exists $standing [$other getName]]} {
          continue
        }
        lassign [$other getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      set x [expr {round($sum_x / $count)}]
      set y [expr {round($sum_y / $count)}]
    } else {
      lassign [$inst getLocation] x y
    }
    if {[info exists is_register($name)]} {
      set partner [nearest_partner $x $y [dict get $classes [dict get $register_class $name]]]
      if {$partner eq "NULL"} {
        error "eco: no present register of the clock and reset of $name"
      }
      dict set partners $name $partner
    }
    place_near $inst $x $y
    dict set standing $name 1
  }
  set waiting $rest
}
check_placement

foreach entry $registers {
  set inst [$block findInst [lindex $entry 0]]
  set partner [dict get $partners [lindex $entry 0]]
  foreach pin {RESET_B SCE} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [[$partner findITerm $pin] getNet]
  }
}

# serpentine order in 40 um bands of rows, as the chains were stitched
proc serpentine {insts} {
  set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Leaf buffers of the new registers: groups of the flow's cluster size in
# serpentine order, each driven by an sg13g2_buf_4 on the input net of the
# nearest present leaf whose net still has room below the fanout limit. Copies
# of the neighbouring sg13g2_buf_2 leaves left a spread group at 161 ps of
# slew, and twelve leaves on one input net took its fanout to 19.
proc center {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {round($sum_x / [llength $insts])}] [expr {round($sum_y / [llength $insts])}]
}

proc loads {net} {
  llength [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" ? 1 : [continue]}
  }]
}

set by_class {}
foreach entry $registers {
  dict lappend by_class [lindex $entry 1] [$block findInst [lindex $entry 0]]
}
set leaf_master [$db findMaster sg13g2_buf_4]
set leaves 0
dict for {class members} $by_class {
  set present [lmap name [dict get $classes $class] {
    set other [eco_inst $name]
    expr {$other eq "NULL" ? [continue] : $other}
  }]
  set ordered [serpentine $members]
  for {set first 0} {$first < [llength $ordered]} {incr first $leaf_size} {
    set group [lrange $ordered $first [expr {$first + $leaf_size - 1}]]
    lassign [center $group] x y

    set best {}
    foreach other $present {
      set leaf_cell [[driver_of [[$other findITerm CLK] getNet]] getInst]
      set input [[$leaf_cell findITerm A] getNet]
      if {[loads $input] >= $leaf_size} {
        continue
      }
      lassign [$leaf_cell getLocation] leaf_x leaf_y
      set cost [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $input $leaf_cell]
      }
    }
    if {$best eq {}} {
      error "eco: no clock net with room for a leaf of class $class"
    }
    lassign $best cost input leaf_cell

    set name eco_clock_leaf_[incr leaves]
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set is_new($name) 1
    place_near $buffer $x $y
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    foreach inst $group {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $net
    }
    puts "eco: $name on the input of [$leaf_cell getName], [expr {$cost / 1000.0}] um away, clocks [llength $group] registers"
  }
}
eco_note "clock leaves added" $leaves
set registers [lmap entry $registers { $block findInst [lindex $entry 0] }]

set moved 0
set in [open $::env(ECO_START_CELLS)]
while {[gets $in line] >= 0} {
  lassign $line name master x y
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [list $x $y]} {
    incr moved
    puts "eco: $name moved from $x $y to [$inst getLocation]"
  }
}
close $in
if {$moved} {
  error "eco: $moved start cells moved in legalization"
}

# scan chains
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    if {![buffer_like [$cell getMaster]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return {}
}

# the next stage of a chain behind a net: a scan flop's data pin, a lockup
# latch or the scan output, through buffers and inverters
proc chain_next {net} {
  set block [ord::get_db_block]
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list out $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $cell]
      } elseif {[string match top_scan_lockup_* [$cell getName]] && $pin eq "D"} {
        lappend found [list latch $cell]
      } elseif {[buffer_like [$cell getMaster]]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: a scan chain forks or ends at [$net getName] ([llength $found] next stages)"
  }
  return [lindex $found 0]
}

set chains {}
foreach chain {16 17 18 19} {
  set stages {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while 1 {
    lassign [chain_next $net] kind cell
    if {$kind eq "out"} {
      break
    }
    lappend stages [list $kind $cell]
    set net [[$cell findITerm Q] getNet]
    if {[llength $stages] > 100000} {
      error "eco: scan chain $chain does not end"
    }
  }
  dict set chains $chain $stages
}

proc flop_count {stages} {
  llength [lsearch -all -index 0 $stages flop]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# The new registers of each tree join the shortest chain that holds that tree,
# between two of its registers where they add the least wire. No lockup latch
# is needed then, and no stage of a reset synchronizer is parted.
set groups {}
foreach inst $registers {
  dict lappend groups [clock_root $inst] $inst
}
dict for {root group} $groups {
  set group [serpentine $group]
  set best {}
  foreach chain [dict keys $chains] {
    set stages [dict get $chains $chain]
    for {set index 1} {$index < [llength $stages]} {incr index} {
      lassign [lindex $stages [expr {$index - 1}]] before_kind before
      lassign [lindex $stages $index] after_kind after
      if {$before_kind ne "flop" || $after_kind ne "flop"} {
        continue
      }
      if {[clock_root $before] ne $root || [clock_root $after] ne $root
          || [regexp {u_reset_\w+\.stage1} [$before getName]]} {
        continue
      }
      foreach order [list $group [lreverse $group]] {
        set cost [expr {[distance $before [lindex $order 0]] + [distance [lindex $order end] $after]
                        - [distance $before $after]}]
        set key [list [flop_count $stages] $cost]
        if {$best eq {} || [lindex $key 0] < [lindex $best 0]
            || ([lindex $key 0] == [lindex $best 0] && $cost < [lindex $best 1])} {
          set best [list {*}$key $chain $index $order]
        }
      }
    }
  }
  if {$best eq {}} {
    error "eco: no scan chain holds two neighbouring registers of tree $root"
  }
  lassign $best length cost chain index order
  set after [lindex [dict get $chains $chain] $index 1]
  set data [$after findITerm SCD]
  set previous [$data getNet]
  $data disconnect
  foreach inst $order {
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
  }
  $data connect $previous
  set stages [dict get $chains $chain]
  dict set chains $chain [concat [lrange $stages 0 [expr {$index - 1}]] \
    [lmap inst $order { list flop $inst }] [lrange $stages $index end]]
  puts "eco: [llength $order] registers of $root join scan chain $chain before [$after getName],\
    $length to [flop_count [dict get $chains $chain]] flops"
  eco_note "scan chain $chain" "$length to [flop_count [dict get $chains $chain]] flops, [llength $order] of $root"
}

# names for the frozen layout's exceptions
set out [open $::env(REPORTS_DIR)/eco_removed_cells.txt w]
puts $out [join $removed \n]
close $out
set out [open $::env(REPORTS_DIR)/eco_new_registers.txt w]
puts $out [join [lmap inst $registers { $inst getName }] \n]
close $out

global_connect
eco_note "cells added" [array size is_new]
eco_note "cells removed" [llength $removed]
eco_note "registers added" [llength $registers]
eco_note "sinks rewired" $rewired
eco_note "registers changed" [llength [lsort -unique [lmap entry $eco_sinks {
  expr {[lindex $entry 0] eq "pin" && [[eco_inst [lindex $entry 1]] findITerm CLK] ne "NULL" ? [lindex $entry 1] : [continue]}
}]]]
eco_note "cells moved" $moved
eco_save
