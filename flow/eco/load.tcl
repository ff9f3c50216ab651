source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Sign-off's extraction of the start layout times every net that it holds, and
# the placement estimate the nets that the ECO adds. The estimate alone reads
# the long nets of the top about three times too resistive. Nets whose pins
# changed are estimated anew by the timer, so their warnings are left out.
suppress_message STA 1647
suppress_message STA 1650
suppress_message STA 1654
proc eco_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $spef] != 1} {
      error "eco: no single sign-off SPEF for corner $corner in $::env(ECO_SPEF_DIR)"
    }
    read_spef -corner $corner [lindex $spef 0]
  }
}
eco_parasitics

proc eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# worst setup and hold slack at each corner, into the step's report
proc eco_timing {label} {
  set line [list $label]
  foreach corner $::env(CORNERS) {
    foreach {kind delay} {setup max hold min} {
      set slack [worst_slack -$delay -corner $corner]
      lappend line "$corner $kind [format %.3f $slack]"
      eco_note "timing $label $corner $kind" [format %.3f $slack]
    }
  }
  puts "eco: timing [join $line {, }]"
}

proc eco_note {name value} {
  set out [open $::env(ECO_NOTES) a]
  puts $out "$name: $value"
  close $out
}

# nets whose pins changed since the start (new, rewired, or on a new or
# resized cell), and those of them that are new
proc eco_changed_nets {} {
  set start {}
  set in [open $::env(ECO_START_NETS)]
  while {[gets $in line] >= 0} {
    dict set start {*}$line
  }
  close $in
  set changed {}
  set added {}
  foreach net [[ord::get_db_block] getNets] {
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
    set name [$net getName]
    if {![dict exists $start $name]} {
      lappend changed $net
      lappend added $net
    } elseif {[dict get $start $name] ne [lsort $pins]} {
      lappend changed $net
    }
  }
  return [list $changed $added]
}

proc eco_save {} {
  write_db $::env(ECO_OUTPUT)
}
