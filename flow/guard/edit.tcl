source flow/eco/load.tcl
source $::env(GUARD_PATCH)
file delete $::env(ECO_NOTES)
eco_timing start

# start nets, for the route step's comparison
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

proc guard_note {name value} {
  puts "guard: $name: $value"
  eco_note $name $value
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}

proc present_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "guard: no net $name in the start layout"
  }
  return $net
}

proc loads {net} {
  llength [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" ? 1 : [continue]}
  }]
}

# where a present net is driven
proc net_point {name} {
  set driver [driver_of [present_net $name]]
  if {$driver ne "NULL"} {
    return [center_of [$driver getInst]]
  }
  set bterm [lindex [[present_net $name] getBTerms] 0]
  set box [$bterm getBBox]
  list [$box xMin] [$box yMin]
}

# spare cells by type, in their base state
set free {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# Each gate takes a spare of its own type, or of a type that gives the same
# function with inputs joined, whichever is nearest.
set forms {
  sg13g2_inv_1 {{sg13g2_inv_1 {A A}} {sg13g2_nand2_1 {A A B A}} {sg13g2_nor2_1 {A A B A}}}
  sg13g2_nand2_1 {{sg13g2_nand2_1 {A A B B}} {sg13g2_o21ai_1 {A1 A A2 A B1 B}}}
  sg13g2_nor2_1 {{sg13g2_nor2_1 {A A B B}} {sg13g2_a21oi_1 {A1 A A2 A B1 B}} {sg13g2_a22oi_1 {A1 A A2 A B1 B B2 B}}}
  sg13g2_a21oi_1 {{sg13g2_a21oi_1 {A1 A1 A2 A2 B1 B1}} {sg13g2_a22oi_1 {A1 A1 A2 A2 B1 B1 B2 B1}}}
  sg13g2_o21ai_1 {{sg13g2_o21ai_1 {A1 A1 A2 A2 B1 B1}}}
  sg13g2_a22oi_1 {{sg13g2_a22oi_1 {A1 A1 A2 A2 B1 B1 B2 B2}}}
  sg13g2_xor2_1 {{sg13g2_xor2_1 {A A B B}}}
  sg13g2_mux2_1 {{sg13g2_mux2_1 {A0 A0 A1 A1 S S}}}
  sg13g2_buf_4 {{sg13g2_buf_4 {A A}}}
}

proc take_spare {cell point} {
  global free forms
  set best {}
  foreach form [dict get $forms $cell] {
    lassign $form type wiring
    if {![dict exists $free $type]} {
      continue
    }
    foreach inst [dict get $free $type] {
      set cost [distance [center_of $inst] $point]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $inst $wiring]
      }
    }
  }
  if {$best eq {}} {
    error "guard: no spare left for $cell"
  }
  lassign $best cost inst wiring
  set type [[$inst getMaster] getName]
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $inst]
  list $inst $wiring $cost
}

# points that pull each gate and register: the drivers of the present nets
# that it reads, and the sinks that it drives
set pulls {}
foreach gate $guard_gates {
  set id [dict get $gate id]
  dict for {pin ref} [dict get $gate inputs] {
    if {[lindex $ref 0] eq "old"} {
      dict lappend pulls $id [net_point [lindex $ref 1 0]]
    }
  }
}
foreach register $guard_registers {
  dict for {pin ref} [dict get $register inputs] {
    if {[lindex $ref 0] eq "old"} {
      dict lappend pulls [dict get $register name] [net_point [lindex $ref 1 0]]
    }
  }
}
foreach sink $guard_sinks {
  set inst [eco_inst [dict get $sink name]]
  if {$inst eq "NULL"} {
    error "guard: no register [dict get $sink name] in the start layout"
  }
  set ref [dict get $sink ref]
  if {[lindex $ref 0] eq "gate"} {
    dict lappend pulls [lindex $ref 1] [center_of $inst]
  }
}

# Nodes that read no present net stand between the nodes they join: two
# rounds of averaging over the patch's own connections.
set links {}
foreach gate $guard_gates {
  dict for {pin ref} [dict get $gate inputs] {
    if {[lindex $ref 0] in {gate register}} {
      dict lappend links [dict get $gate id] [lindex $ref 1]
      dict lappend links [lindex $ref 1] [dict get $gate id]
    }
  }
}
foreach register $guard_registers {
  dict for {pin ref} [dict get $register inputs] {
    if {[lindex $ref 0] eq "gate"} {
      dict lappend links [dict get $register name] [lindex $ref 1]
      dict lappend links [lindex $ref 1] [dict get $register name]
    }
  }
}
set nodes [concat [lmap register $guard_registers { dict get $register name }] \
  [lmap gate $guard_gates { dict get $gate id }]]
set targets {}
foreach node $nodes {
  if {[dict exists $pulls $node]} {
    dict set targets $node [mean_point [dict get $pulls $node]]
  }
}
for {set round 0} {$round < 2} {incr round} {
  foreach node $nodes {
    if {[dict exists $pulls $node] || ![dict exists $links $node]} {
      continue
    }
    set points [lmap other [dict get $links $node] {
      expr {[dict exists $targets $other] ? [list [dict get $targets $other]] : [continue]}
    }]
    if {[llength $points]} {
      dict set targets $node [mean_point [concat {*}$points]]
    }
  }
}
foreach node $nodes {
  if {![dict exists $targets $node]} {
    error "guard: nothing places $node"
  }
}

# new registers on the nearest spare flip-flops
set register_spares {}
foreach register $guard_registers {
  set name [dict get $register name]
  set best {}
  foreach inst [dict get $free sg13g2_sdfrbpq_1] {
    set cost [distance [center_of $inst] [dict get $targets $name]]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $inst]
    }
  }
  if {$best eq {}} {
    error "guard: no spare flip-flop left for $name"
  }
  lassign $best cost inst
  dict set free sg13g2_sdfrbpq_1 [lsearch -all -inline -not -exact [dict get $free sg13g2_sdfrbpq_1] $inst]
  dict set register_spares $name $inst
  guard_note "spare for $name" "[$inst getName], [format %.1f [expr {$cost / 1000.0}]] um from its logic"
}

# gates in the patch's order, which has every gate after the gates it reads
set gate_spares {}
foreach gate $guard_gates {
  set id [dict get $gate id]
  lassign [take_spare [dict get $gate cell] [dict get $targets $id]] inst wiring cost
  dict set gate_spares $id [list $inst $wiring]
  guard_note "spare for $id ([dict get $gate cell])" \
    "[$inst getName] ([[$inst getMaster] getName]), [format %.1f [expr {$cost / 1000.0}]] um from its logic"
}

# nets of the patch
set patch_nets {}
proc patch_net {name} {
  global patch_nets
  if {![dict exists $patch_nets $name]} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
      error "guard: the start layout already holds a net $name"
    }
    dict set patch_nets $name [odb::dbNet_create $block $name]
  }
  dict get $patch_nets $name
}

proc register_net {name} {
  patch_net guard_[string map {. _ $ _ [ _ ] _} [lindex [split $name {$}] 0]]
}

# the candidate of a present function nearest to the cell that reads it
proc ref_net {ref point} {
  switch [lindex $ref 0] {
    old {
      set best {}
      foreach name [lindex $ref 1] {
        if {[loads [present_net $name]] >= $::env(CTS_CLUSTER_SIZE)} {
          continue
        }
        set cost [distance [net_point $name] $point]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $name]
        }
      }
      if {$best eq {}} {
        error "guard: every net of [lindex $ref 1] has the library's fanout already"
      }
      return [present_net [lindex $best 1]]
    }
    gate {
      return [patch_net [lindex $ref 1]]
    }
    register {
      return [register_net [lindex $ref 1]]
    }
  }
  error "guard: unknown reference $ref"
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "guard: [$inst getName] has no pin $pin"
  }
  # the tie nets are dont_touch, so each is opened for the one pin that leaves it
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
  } else {
    $iterm disconnect
  }
  $iterm connect $net
}

foreach gate $guard_gates {
  set id [dict get $gate id]
  lassign [dict get $gate_spares $id] inst wiring
  $inst setDoNotTouch 0
  set point [center_of $inst]
  foreach {spare_pin patch_pin} $wiring {
    rewire $inst $spare_pin [ref_net [dict get $gate inputs $patch_pin] $point]
  }
  set output [lindex [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}
  }] 0]
  $output connect [patch_net $id]
}

foreach register $guard_registers {
  set inst [dict get $register_spares [dict get $register name]]
  $inst setDoNotTouch 0
  set point [center_of $inst]
  dict for {pin ref} [dict get $register inputs] {
    rewire $inst $pin [ref_net $ref $point]
  }
  [$inst findITerm Q] connect [register_net [dict get $register name]]
}

foreach sink $guard_sinks {
  set inst [eco_inst [dict get $sink name]]
  rewire $inst [dict get $sink pin] [ref_net [dict get $sink ref] [center_of $inst]]
}

# Each new register takes the reset and scan enable of the nearest present
# register of its clock and reset whose nets have room below the fanout limit, and its clock from that register's leaf
# if the leaf has room within the fanout limit and reach; otherwise a spare
# sg13g2_buf_4 on the leaf's input net becomes a new leaf.
set leaf_size $::env(CTS_CLUSTER_SIZE)
set leaf_reach [expr {150 * [$block getDbUnitsPerMicron]}]


set partners {}
foreach register $guard_registers {
  set inst [dict get $register_spares [dict get $register name]]
  set best {}
  foreach name [dict get $register partners] {
    set other [eco_inst $name]
    if {$other eq "NULL"} {
      continue
    }
    if {[loads [[$other findITerm RESET_B] getNet]] >= $leaf_size || [loads [[$other findITerm SCE] getNet]] >= $leaf_size} {
      continue
    }
    set cost [distance [center_of $other] [center_of $inst]]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $other]
    }
  }
  if {$best eq {}} {
    error "guard: no present register of the clock and reset of [dict get $register name] whose reset and scan enable nets have room"
  }
  set partner [lindex $best 1]
  dict set partners [dict get $register name] $partner
  foreach pin {RESET_B SCE} {
    rewire $inst $pin [[$partner findITerm $pin] getNet]
  }

  set leaf_net [[$partner findITerm CLK] getNet]
  set leaf [[driver_of $leaf_net] getInst]
  if {[loads $leaf_net] < $leaf_size && [distance [center_of $leaf] [center_of $inst]] <= $leaf_reach} {
    rewire $inst CLK $leaf_net
    guard_note "clock of [$inst getName]" "leaf [$leaf getName], [format %.1f [expr {[distance [center_of $leaf] [center_of $inst]] / 1000.0}]] um"
    continue
  }
  if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    error "guard: the leaf [$leaf getName] of [$partner getName] inverts, so a buffer on its input would clock on the other edge"
  }
  set branch [[$leaf findITerm A] getNet]
  if {[loads $branch] >= $leaf_size} {
    error "guard: the branch net [$branch getName] of [$leaf getName] has no room for a new leaf"
  }
  lassign [take_spare sg13g2_buf_4 [center_of $inst]] buffer wiring cost
  $buffer setDoNotTouch 0
  rewire $buffer A $branch
  set net [patch_net guard_clock_leaf_[llength [dict keys $partners]]]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  rewire $inst CLK $net
  guard_note "clock of [$inst getName]" "new leaf [$buffer getName] on [$branch getName] of [$leaf getName], [format %.1f [expr {$cost / 1000.0}]] um away"
}

# The new registers join the chain of the first one's partner, just ahead of
# that partner, so the chain keeps one clock tree and gains two stages.
set first [dict get $register_spares [dict get [lindex $guard_registers 0] name]]
set partner [dict get $partners [dict get [lindex $guard_registers 0] name]]
set scan_net [[$partner findITerm SCD] getNet]
foreach register $guard_registers {
  set inst [dict get $register_spares [dict get $register name]]
  rewire $inst SCD $scan_net
  set scan_net [[$inst findITerm Q] getNet]
}
rewire $partner SCD $scan_net
guard_note "scan" "[llength $guard_registers] registers ahead of [$partner getName]"

# no cell moved, added, removed or resized
guard_note "spares used" "[expr {[llength $guard_gates] + [llength $guard_registers]}] gates and registers, [llength [dict keys $partners]] clocks"
check_placement
eco_parasitics
eco_timing edited
eco_save
