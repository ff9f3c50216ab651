proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set_thread_count [setting SYNTH_THREADS 4]

# libraries, macros last since the first sets the units
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef -tech [setting SYNTH_TECH_LEF]

# sources
set options [list -top [setting SYNTH_TOP] -ignore_assertions]
foreach module [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
foreach {name value} [setting SYNTH_PARAMETERS] {
  lappend options -parameter $name=$value
}
read_rtl {*}$options {*}[setting SYNTH_FILES]

# registers pair by name with the RTL until the outline is frozen
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# instantiated clock gates stay, the always-enabled ones too
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort medium

set out [setting SYNTH_OUT]
write_netlist $out
report_cell_usage -flat > [file rootname $out].cells.txt
report_results > [file rootname $out].results.txt
report_checks -path_count 5 > [file rootname $out].paths.txt
