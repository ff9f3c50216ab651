foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

puts "check_sdc: reading"
read_sdc $::env(CHECK_SDC)

# one timing update, so that a clock or an exception that reaches nothing is reported too
report_worst_slack -max
report_worst_slack -min
puts "check_sdc: timed"
