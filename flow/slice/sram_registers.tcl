set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The read leaves about half a nanosecond, so each S2 register goes right in
# front of the SRAM output pin that feeds it, just past the pin-side halo.
set reach [expr {round(16.0 * $dbu)}]
set moved 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  lassign [dict get {R0 {0 -1} MX {0 1} R90 {1 0} R270 {-1 0}} [$sram getOrient]] step_x step_y
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"
        || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set register [[lindex $loads 0] getInst]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 + $step_x * $reach}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 + $step_y * $reach}]
    $register setLocation $x $y
    incr moved
  }
}
puts "placement: $moved read registers at their SRAM pins"
