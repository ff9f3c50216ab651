read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

# grid: every supply shape joined, every SRAM supply pin on it
set faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(RESULTS_DIR)/grid_$net.rpt} message]} {
    puts "trial: grid of $net fails: $message"
    incr faults
  } else {
    puts "trial: grid of $net joined"
  }
}

# SRAM signal pins that no wire reaches
set open_pins 0
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr sram_pins
    if {[$net getWire] eq "NULL"} {
      incr open_pins
    }
  }
}
puts "trial: $sram_pins SRAM signal pins, $open_pins without wire"

set opens [check_wiring]
puts "trial: wiring faults $opens"

# router markers
set markers 0
set report [file join [file dirname [file dirname [file dirname [file dirname $::env(RESULTS_DIR)]]]] \
  reports ihp-sg13g2 [$block getName] base 5_route_drc.rpt]
if {[file exists $report]} {
  set text [read [set channel [open $report]]]
  close $channel
  set markers [regexp -all -line {^\s*violation type:} $text]
  puts "trial: $markers router violations ($report)"
} else {
  puts "trial: no router report at $report"
  incr faults
}

if {$faults || $open_pins || $opens || $markers} {
  puts "trial: FAIL"
  exit 1
}
puts "trial: PASS"
