read_db $::env(BREAK_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set limit $::env(CTS_CLUSTER_SIZE)
set fault $::env(BREAK_FAULT)

proc loads {net} {
  llength [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" ? 1 : [continue]}
  }]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "break: net [$net getName] has no driver"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "break: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "break: no net $name"
  }
  return $net
}

# The loads are buffers with their outputs left open. An open output drives
# no net, so the patch script finds no new function in them and works out the
# same patch as on the unbroken start.
set added 0
proc fill {net} {
  global db block limit added
  set location [[driver_of $net] getLocation]
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  puts "break: [$net getName] has [loads $net] loads"
  while {[loads $net] < $limit} {
    set load [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] fanout_load_[incr added]]
    $load setLocation {*}$location
    $load setPlacementStatus PLACED
    [$load findITerm A] connect $net
  }
  $net setDoNotTouch $touch
}

proc write_result {message} {
  global fault added
  write_db $::env(BREAK_OUTPUT)
  set out [open $::env(BREAK_EXPECTED) w]
  puts $out $message
  close $out
  puts "break: $fault: $added loads added, the edit must stop with: $message"
}

# nets that the patch reuses
if {$fault eq "full_nets"} {
  source $::env(GUARD_PATCH)
  set refs {}
  foreach gate $guard_gates {
    dict for {pin ref} [dict get $gate inputs] {
      lappend refs $ref
    }
  }
  foreach register $guard_registers {
    dict for {pin ref} [dict get $register inputs] {
      lappend refs $ref
    }
  }
  foreach sink $guard_sinks {
    lappend refs [dict get $sink ref]
  }
  set lists {}
  foreach ref $refs {
    if {[lindex $ref 0] eq "old"} {
      lappend lists [lindex $ref 1]
    }
  }

  # The longest list is filled, so that the stop is seen to need every net
  # of it full. Filling it must leave no other list without room, or the edit
  # could stop on that one first and name other nets.
  set chosen {}
  foreach candidates [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $lists] {
    set blocked 0
    foreach other $lists {
      set outside [lmap name $other {
        expr {$name in $candidates ? [continue] : $name}
      }]
      if {$outside eq {} && $other ne $candidates} {
        incr blocked
      }
    }
    if {$blocked == 0} {
      set chosen $candidates
      break
    }
  }
  if {$chosen eq {}} {
    error "break: every list of present nets in the patch blocks another list"
  }
  foreach name $chosen {
    fill [find_net $name]
  }
  write_result "guard: every net of $chosen has the library's fanout already"
  exit
}

# the clock leaf of the first new register's partner, from the notes of the
# edit on the unbroken start
set partner {}
set notes [open $::env(GUARD_EDIT_NOTES)]
while {[gets $notes line] >= 0} {
  regexp {^scan: [0-9]+ registers ahead of (.+)$} $line -> partner
}
close $notes
if {$partner eq {}} {
  error "break: the notes name no partner"
}
set partner [find_inst $partner]
set leaf_net [[$partner findITerm CLK] getNet]
set leaf [driver_of $leaf_net]
set leaf_type [[$leaf getMaster] getName]
if {![regexp {^sg13g2_buf_([0-9]+)$} $leaf_type -> drive]} {
  error "break: the leaf [$leaf getName] is $leaf_type, not a buffer"
}
set branch [[$leaf findITerm A] getNet]
fill $leaf_net

switch $fault {
  full_branch {
    fill $branch
    write_result "guard: the branch net [$branch getName] of [$leaf getName] has no room for a new leaf"
  }
  inverting_leaf {
    # The leaf becomes an inverter of its drive under its own name, behind a
    # second inverter, so its flip-flops keep their edge and the patch script
    # sees no change of clock. Both stand on the leaf's site, since no inverter
    # has the footprint of buf_4, and the edit stops before its placement check.
    set inverter [$db findMaster sg13g2_inv_$drive]
    set name [$leaf getName]
    set location [$leaf getLocation]
    set orient [$leaf getOrient]
    $leaf setDoNotTouch 0
    odb::dbInst_destroy $leaf

    set inverted [odb::dbNet_create $block clock_inverted_input]
    $inverted setSigType CLOCK
    set first [odb::dbInst_create $block $inverter clock_inverter]
    set leaf [odb::dbInst_create $block $inverter $name]
    foreach inst [list $first $leaf] {
      $inst setLocation {*}$location
      $inst setOrient $orient
      $inst setPlacementStatus PLACED
    }
    [$first findITerm A] connect $branch
    [$first findITerm Y] connect $inverted
    [$leaf findITerm A] connect $inverted
    [$leaf findITerm Y] connect $leaf_net
    write_result "guard: the leaf [$leaf getName] of [$partner getName] inverts, so a buffer on its input would clock on the other edge"
  }
  default {
    error "break: unknown fault $fault"
  }
}
