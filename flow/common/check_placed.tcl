read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults 0

# legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  puts "placed: illegal placement: $message"
  incr faults
} else {
  puts "placed: placement legal"
}

# every macro inside the die, on the manufacturing grid, on no other macro
set grid [expr {round(0.005 * $dbu)}]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "placed: macro $name leaves the die"
    incr faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "placed: macro $name is off the manufacturing grid"
    incr faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "placed: macro $name is not fixed ([$inst getPlacementStatus])"
    incr faults
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      puts "placed: macros $name and [$other getName] overlap"
      incr faults
    }
  }
}
puts "placed: [llength $macros] macros checked"

# every supply pin on a supply net, each net in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  puts "placed: $loose supply pins on no net"
  incr faults
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "placed: grid of $net fails: $message"
    incr faults
  } else {
    puts "placed: grid of $net joined"
  }
}

if {$faults} {
  puts "placed: FAIL ($faults)"
  exit 1
}
puts "placed: PASS"
