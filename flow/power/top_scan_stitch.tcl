# the flow sources hooks inside a proc, so the procs below share these
namespace eval ::top_scan {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [$block getDbUnitsPerMicron]
}
set block $::top_scan::block
set db $::top_scan::db

proc ::top_scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc ::top_scan::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# serpentine order in bands of rows, so that neighbours in a chain lie close
proc ::top_scan::serpentine {insts} {
  set band [expr {40 * $::top_scan::dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# the second stage of a reset synchronizer follows its first, so no chain ends on a first stage
proc ::top_scan::pair_stages {insts} {
  set seconds {}
  foreach inst $insts {
    if {[regexp {^(.*u_reset_\w+)\.stage2} [$inst getName] -> owner]} {
      dict set seconds $owner $inst
    }
  }
  set ordered {}
  foreach inst $insts {
    set name [$inst getName]
    if {[regexp {u_reset_\w+\.stage2} $name]} {
      continue
    }
    lappend ordered $inst
    if {[regexp {^(.*u_reset_\w+)\.stage1} $name -> owner] && [dict exists $seconds $owner]} {
      lappend ordered [dict get $seconds $owner]
    }
  }
  return $ordered
}

proc ::top_scan::output_net {inst} {
  set net [pin_net $inst Q]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::top_scan::block "[$inst getName]_scan"]
    [$inst findITerm Q] connect $net
  }
  return $net
}

proc ::top_scan::port_net {port} {
  set bterm [$::top_scan::block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::top_scan::block $port]
    $bterm connect $net
  }
  return $net
}

# the lockup latch holds the last bit of one tree for the first register of the next
proc ::top_scan::lockup {previous last index} {
  set block $::top_scan::block
  set db $::top_scan::db
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] top_scan_lockup_$index]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] top_scan_lockup_tie_$index]
  set release [odb::dbNet_create $block top_scan_lockup_release_$index]
  set held [odb::dbNet_create $block top_scan_lockup_held_$index]
  [$tie findITerm L_HI] connect $release
  [$latch findITerm RESET_B] connect $release
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect [pin_net $last CLK]
  [$latch findITerm Q] connect $held
  foreach inst [list $latch $tie] {
    $inst setLocation {*}[$last getLocation]
    $inst setPlacementStatus PLACED
  }
  return $held
}

# Scan flops by tree: the divider's three gates and the clk_pt port. The
# trace passes the gates of release 1.3 by their clock input, so a gated
# register belongs to the tree above its gate.
set trees {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [::top_scan::pin_net $inst CLK]
  set tree {}
  for {set depth 0} {$depth < 32 && $tree eq {}} {incr depth} {
    foreach bterm [$clock getBTerms] {
      set tree [$bterm getName]
    }
    set source [::top_scan::driver $clock]
    if {$tree ne {} || $source eq {}} {
      break
    }
    if {[regexp {^u_clock_divider\.u_(core|half|qtr)_gate\.} [[$source getInst] getName] -> tree]} {
      break
    }
    set clock [::top_scan::pin_net [$source getInst] A]
    if {$clock eq "NULL"} {
      set clock [::top_scan::pin_net [$source getInst] CLK]
    }
    if {$clock eq "NULL"} {
      break
    }
  }
  if {$tree ni {core half qtr clk_pt}} {
    error "scan: [$inst getName] is clocked from no known tree"
  }
  dict lappend trees $tree $inst
}
foreach tree {core half qtr clk_pt} {
  if {![dict exists $trees $tree]} {
    dict set trees $tree {}
  }
  dict set trees $tree [::top_scan::pair_stages [::top_scan::serpentine [dict get $trees $tree]]]
}

# The top's own chains are scan_in and scan_out 16 to 19. clk_core fills the first two and the end of the
# third, behind the clk_half and clk_qtr registers; clk_pt has the last chain to itself.
set core [dict get $trees core]
set third [expr {[llength $core] / 3}]
set chains [list \
  16 [list [lrange $core 0 [expr {$third - 1}]]] \
  17 [list [lrange $core $third [expr {2 * $third - 1}]]] \
  18 [list [dict get $trees half] [dict get $trees qtr] [lrange $core [expr {2 * $third}] end]] \
  19 [list [dict get $trees clk_pt]]]

set latches 0
foreach {chain segments} $chains {
  set previous [::top_scan::port_net scan_in\[$chain\]]
  set last {}

  # an input buffer at the pin, as every other input has
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] top_scan_in_buffer_$chain]
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block top_scan_in_buffered_$chain]
  [$buffer findITerm X] connect $previous
  set box [[$block findBTerm scan_in\[$chain\]] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set count 0
  foreach segment $segments {
    if {![llength $segment]} {
      continue
    }
    if {$last ne {}} {
      set previous [::top_scan::lockup $previous $last [incr latches]]
    }
    foreach inst $segment {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [::top_scan::output_net $inst]
      set last $inst
      incr count
    }
  }
  if {$last eq {}} {
    error "scan: chain $chain is empty"
  }

  # scan_out is tied low in the RTL, and the chain's last register takes the port's place
  set out [::top_scan::port_net scan_out\[$chain\]]
  set tie [::top_scan::driver $out]
  if {$tie ne {}} {
    set cell [$tie getInst]
    $tie disconnect
    if {![llength [lmap iterm [$cell getITerms] {
          expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} ? $iterm : [continue]}}]]} {
      odb::dbInst_destroy $cell
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] top_scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain of $count flops"
}
puts "scan: $latches lockup latches"

# new chain cells onto the supply nets
global_connect
