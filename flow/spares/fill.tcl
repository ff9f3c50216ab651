source flow/spares/load.tcl
file delete $::env(SPARES_NOTES)

proc fill_count {} {
  llength [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? $inst : [continue]}
  }]
}
set before [fill_count]
filler_placement $::env(FILL_CELLS)
spares_note "fill cells placed back" [expr {[fill_count] - $before}]

global_connect
check_placement
spares_save
