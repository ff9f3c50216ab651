# the flow sources hooks inside a proc, so the procs below share these
namespace eval ::scan {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [$block getDbUnitsPerMicron]
}
set block $::scan::block
set db $::scan::db

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# port behind a clock or reset pin, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set input {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq {} || $input eq "NULL"} {
      return {}
    }
    set net $input
  }
  return {}
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc output_net {inst} {
  set block $::scan::block
  set net [pin_net $inst Q]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm Q] connect $net
  }
  return $net
}

proc tied_high {net} {
  set driver [driver_of $net]
  expr {$driver ne {} && [string match *tiehi* [[[$driver getInst] getMaster] getName]]}
}

# scan flops by clock, and the reset synchronizers' first stages
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set clock [source_port [pin_net $inst CLK]]
  if {$clock eq {}} {
    error "scan: no clock port reaches [$inst getName]"
  }
  dict lappend flops $clock $inst
  if {[source_port [pin_net $inst RESET_B]] eq "rst_n" && [tied_high [pin_net $inst D]]} {
    lappend first_stages $inst
  }
}

# A first stage must feed only its second stage, so the pair stays together
# and the chain never ends on a first stage.
set follower {}
foreach first $first_stages {
  set q [pin_net $first Q]
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      dict set follower [$first getName] [$iterm getInst]
    }
  }
}
set followers [lmap {name inst} $follower { set inst }]
set ::scan::follower $follower
set ::scan::followers $followers

# serpentine order in bands of rows, so that neighbours in a chain lie close
proc serpentine {insts} {
  set band [expr {50 * $::scan::dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc with_followers {insts} {
  set follower $::scan::follower
  set followers $::scan::followers
  set ordered {}
  foreach inst $insts {
    if {$inst in $followers} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $follower [$inst getName]]} {
      lappend ordered [dict get $follower [$inst getName]]
    }
  }
  return $ordered
}

set core [with_followers [serpentine [expr {[dict exists $flops clk_core] ? [dict get $flops clk_core] : {}}]]]
set half [with_followers [serpentine [expr {[dict exists $flops clk_half] ? [dict get $flops clk_half] : {}}]]]
foreach clock [dict keys $flops] {
  if {$clock ni {clk_core clk_half}} {
    error "scan: flops on $clock, which no chain takes"
  }
}

# four chains of equal length; the clk_half segment heads the last one
set chains 4
set total [expr {[llength $core] + [llength $half]}]
set share [expr {($total + $chains - 1) / $chains}]
set segments {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $chains - 1} {
    set end [expr {min($start + $share, [llength $core]) - 1}]
    lappend segments [lrange $core $start $end]
    set start [expr {$end + 1}]
  } else {
    lappend segments [lrange $core $start end]
  }
}

proc connect_scan_data {inst net} {
  set iterm [$inst findITerm SCD]
  $iterm disconnect
  $iterm connect $net
}

# scan_out is tied low in the RTL: the tie gives way to the chain
proc free_output {port} {
  set block $::scan::block
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
    return $net
  }
  set driver [driver_of $net]
  if {$driver ne {}} {
    set tie [$driver getInst]
    $driver disconnect
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  return $net
}

# each scan input gets a buffer at its pin, as every other input has
proc scan_input {port chain} {
  set block $::scan::block
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set buffer [odb::dbInst_create $block [$::scan::db findMaster sg13g2_buf_1] scan_in_buffer_$chain]
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $buffered
}

proc place_beside {new inst} {
  $new setLocation {*}[$inst getLocation]
  $new setPlacementStatus PLACED
}

set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [scan_input scan_in\[$chain\] $chain]
  set members [lindex $segments $chain]

  # the clk_half segment, then a latch that holds its last bit for the
  # clk_core flops behind it
  if {$chain == $chains - 1 && [llength $half]} {
    foreach inst $half {
      connect_scan_data $inst $previous
      set previous [output_net $inst]
      incr stitched
    }
    if {[llength $members]} {
      set last [lindex $half end]
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$chain]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_$chain]
      set release [odb::dbNet_create $block scan_lockup_release_$chain]
      set held [odb::dbNet_create $block scan_lockup_held_$chain]
      [$tie findITerm L_HI] connect $release
      [$latch findITerm RESET_B] connect $release
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [pin_net $last CLK]
      [$latch findITerm Q] connect $held
      place_beside $latch $last
      place_beside $tie $last
      set previous $held
    }
  }
  foreach inst $members {
    connect_scan_data $inst $previous
    set previous [output_net $inst]
    incr stitched
  }
  set out [free_output scan_out\[$chain\]]
  set driver [driver_of $previous]
  if {$driver eq {}} {
    error "scan: chain $chain is empty"
  }
  # the last flop drives the port net itself
  set last [$driver getInst]
  set iterm [$last findITerm Q]
  if {[llength [$previous getITerms]] == 1 && [llength [$previous getBTerms]] == 0} {
    $iterm disconnect
    odb::dbNet_destroy $previous
  } else {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out
    place_beside $buffer $last
    set iterm {}
  }
  if {$iterm ne {}} {
    $iterm connect $out
  }
  puts "scan: chain $chain of [expr {[llength $members] + ($chain == $chains - 1 ? [llength $half] : 0)}] flops"
}
puts "scan: $stitched flops stitched, [llength $first_stages] synchronizer pairs kept together"

# new chain cells onto the supply nets
global_connect
