# The chain scripts take every scan flip-flop for a chain member, so the
# spare flip-flops leave the database while the chains are stitched and come
# back as they were: same master, place, orientation and tie nets. Their tie
# nets are dont_touch, which bars both, so that is lifted in between.
namespace eval ::spare_hold {
  variable held {}
}

proc ::spare_hold::take {} {
  variable held
  set held {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
        $net setDoNotTouch 0
      }
    }
    lappend held [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] $pins]
    odb::dbInst_destroy $inst
  }
  puts "spares: [llength $held] spare flip-flops held out of the chains"
}

proc ::spare_hold::give_back {} {
  variable held
  set block [ord::get_db_block]
  set nets {}
  foreach entry $held {
    lassign $entry name master location orient status pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [$block findNet $net]
      lappend nets $net
    }
  }
  foreach net [lsort -unique $nets] {
    [$block findNet $net] setDoNotTouch 1
  }
  global_connect
  puts "spares: [llength $held] spare flip-flops back in place"
  set held {}
}
