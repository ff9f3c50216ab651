read_db $::env(SPARES_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc spares_note {name value} {
  set out [open $::env(SPARES_NOTES) a]
  puts $out "$name: $value"
  close $out
  puts "spares: $name: $value"
}

proc spares_save {} {
  write_db $::env(SPARES_OUTPUT)
}
