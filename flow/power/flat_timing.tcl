set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out [open $::env(FLAT_TSV) w]

proc emit {args} { puts $::out [join $args \t] }
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

emit meta mode $mode
emit meta corner $corner
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF_DIR SLICE_SPEF_DIR} {
  emit meta [string tolower $name] [file normalize $::env($name)]
}

# libraries of the corner
# The memories have no fast view at -40 C, so the fast corner takes the -55 C one.
set views [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
lassign $views cells memories
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $kit/sg13g2_stdcell/lib
if {[info exists ::env(CELL_LIB_DIR)]} {
  set cell_dir $::env(CELL_LIB_DIR)
}
set libraries [list $cell_dir/sg13g2_stdcell_$cells.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$memories.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$memories.lib]
foreach library $libraries {
  read_liberty $library
  emit meta liberty [file normalize $library]
}

# both levels, linked flat
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design edh_top

# parasitics, each slice's under its instance
read_spef $::env(TOP_SPEF_DIR)/$cells.spef
set slices [lsort [lmap cell [get_cells * -filter "ref_name == edh_slice"] { get_full_name $cell }]]
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF_DIR)/$cells.spef
}
emit meta slices {*}$slices

# constraints of the mode, as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $cells
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc constraints/edh_top_$mode.sdc
set_propagated_clock [all_clocks]

set clocks [lmap clock [all_clocks] { get_name $clock }]
emit meta clocks {*}$clocks

# worst slack of each ordered pair of clocks
# Port paths count as well, since their delays are given against a clock. Every path group is searched, so the
# lowest slack of the ends found is the worst.
foreach from $clocks {
  foreach to $clocks {
    foreach {check side} {setup max hold min} {
      set worst {}
      foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
      }
      if {$worst eq ""} {
        emit slack $check $from $to none - -
      } else {
        emit slack $check $from $to [format %.4f [get_property $worst slack]] \
          [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
      }
    }
  }
}

proc owner {name} {
  foreach slice $::slices {
    if {[string first $slice/ $name] == 0} { return $slice }
  }
  return top
}

# clock arrival at register, memory and clock gate clock pins
# Each clock's rising source edge is followed to the pin, late and early, derates included. The latency is the
# arrival less the edge time, so that it counts from the clock's source port. A clock gate's pin is written
# because the enables of some gates cross from another clock, so the gate ends a crossing.
proc emit_arrival {pin kind} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ \(clock} [$path tag] -> clock]} continue
        set latency [expr {[$path arrival] - [lindex [[sta::find_clock $clock] waveform] 0]}]
        set key [list $clock $transition $side]
        if {[dict exists $found $key]} {
          set latency [tcl::mathfunc::$side $latency [dict get $found $key]]
        }
        dict set found $key $latency
      }
      $paths finish
    }
  }
  set name [get_full_name $pin]
  foreach clock $::clocks {
    foreach transition {rise fall} {
      if {[dict exists $found [list $clock $transition max]] && [dict exists $found [list $clock $transition min]]} {
        emit arrival $clock [owner $name] $kind $name $transition \
          [ns [dict get $found [list $clock $transition max]]] [ns [dict get $found [list $clock $transition min]]]
        break
      }
    }
  }
}

set latches [all_registers -level_sensitive -clock_pins]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    set kind memory
  } elseif {$pin in $latches} {
    set kind latch
  } else {
    set kind flop
  }
  emit_arrival $pin $kind
}
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  emit_arrival [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] gate
}

# clock arrival at the slices' clock pins
# These are hierarchical pins, so the times are read from the arrival report, which gives early:late in ns.
foreach slice $slices {
  foreach port {clk_core clk_half} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $slice/$port]]
    foreach clock $clocks {
      set edge [expr {[lindex [[sta::find_clock $clock] waveform] 0] * 1e9}]
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        emit port $slice $port $clock [format %.4f [expr {$late - $edge}]] [format %.4f [expr {$early - $edge}]]
      }
    }
  }
}

# register pairs of the crossings among clk_core, clk_half and clk_qtr
# Enumerating the paths themselves would not end on wide cones. Instead, the ends of each crossing whose worst
# path starts at a register are found first, every register clock pin in their fan-in that carries the
# launching clock is a candidate, and a search from each candidate to the capturing clock keeps the pairs that
# the timer really times. Each pair is written with the setup slack of its worst path.
set related [lmap clock {clk_core clk_half clk_qtr} { if {$clock ni $clocks} continue; set clock }]
foreach from $related {
  foreach to $related {
    if {$from eq $to} continue
    set ends {}
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1] {
      if {![get_property [get_property $end startpoint] is_port]} {
        lappend ends [get_property $end endpoint]
      }
    }
    set pairs 0
    set covered {}
    if {[llength $ends]} {
      foreach start [get_fanin -to $ends -startpoints_only -trace_arcs enabled] {
        if {[get_property $start is_port] || ![get_property $start is_register_clock]} continue
        if {$from ni [lmap clock [get_property $start clocks] { get_name $clock }]} continue
        foreach end [find_timing_paths -from $start -to [get_clocks $to] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1] {
          emit crossing $from $to [get_full_name $start] [get_full_name [get_property $end endpoint_clock_pin]] \
            [format %.4f [get_property $end slack]]
          dict set covered [get_full_name [get_property $end endpoint]] 1
          incr pairs
        }
      }
    }
    # an end that no candidate reaches would leave the pairs incomplete
    set missed [llength [lmap end $ends { if {[dict exists $covered [get_full_name $end]]} continue; set end }]]
    emit crossings $from $to $pairs [llength $ends] $missed
  }
}

# worst clock gating checks of each level, at the gates' enable pins
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
foreach level {slice top} {
  set pins {}
  foreach cell $gates {
    if {[string match u_slice* [get_full_name $cell]] == ($level eq "slice")} {
      lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    }
  }
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -to $pins -group_path_count 1] {
      if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq {}} {
      emit gating $level $check none - -
    } else {
      emit gating $level $check [format %.4f [get_property $worst slack]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
    }
  }
}

emit end
close $out
