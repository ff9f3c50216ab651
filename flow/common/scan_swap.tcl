set block [ord::get_db_block]
set db [ord::get_db]

# each flip-flop of the kit and its scan twin
set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The twin takes the flop's name, so that registers still pair by name with
# the RTL; the scan data pin stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  if {![dict exists $twins $kind]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $kind]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {$status ne "NONE"} {
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  incr swapped
}
puts "scan: $swapped flip-flops take their scan twins"
