proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set slice_height [expr {[[[ord::get_db] findMaster edh_slice] getHeight] / double($dbu)}]

# north and south pins sit over the 40 um channel between the west and east slices
set channel_left [expr {$die_width / 2 - 20.0}]
set channel_right [expr {$die_width / 2 + 20.0}]

# west and east pins sit at the spine, between slices 10 um in from the die edge
set spine_bottom [expr {10.0 + $slice_height}]
set spine_top [expr {$die_height - 10.0 - $slice_height}]

# north: event lanes, clock and reset
set_io_pin_constraint -pin_names [ports_like {ev_* clk_core rst_n}] \
  -region top:[format %.2f $channel_left]-[format %.2f $channel_right]

# south: host stream, shot timing, clock phase and test
set_io_pin_constraint -pin_names [ports_like {host_* shot_* phase_* scan_* test_mode}] \
  -region bottom:[format %.2f $channel_left]-[format %.2f $channel_right]

# west: pass-through in, its clock and reset
set_io_pin_constraint -pin_names [ports_like {pt_in* clk_pt rst_pt_n}] \
  -region left:[format %.2f $spine_bottom]-[format %.2f $spine_top]

# east: pass-through out
set_io_pin_constraint -pin_names [ports_like {pt_out*}] \
  -region right:[format %.2f $spine_bottom]-[format %.2f $spine_top]
