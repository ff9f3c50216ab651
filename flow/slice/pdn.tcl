# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, whose TopMetal1 straps are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# unturned SRAMs: Metal5 straps across the upright Metal4 supply pins, close
# enough that both VDD! and VDDARRAY! of every column are crossed
define_pdn_grid -name sram_across -voltage_domains CORE -macro -orient {R0 MX R180 MY} \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist} -halo 2.0
add_pdn_stripe -grid sram_across -layer Metal5 -width 3.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_across -layers {Metal4 Metal5}
add_pdn_connect -grid sram_across -layers {Metal5 TopMetal1}

# turned SRAMs: the Metal4 supply pins run horizontally, so each gets a Metal5
# strap along it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach orient {R90 R270} {
  set insts [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [$inst getOrient] eq $orient ? $inst : [continue]}
  }]
  if {![llength $insts]} {
    continue
  }
  set grid sram_along_$orient
  define_pdn_grid -name $grid -voltage_domains CORE -macro -orient $orient \
    -cells {RM_IHPSG13_2P_512x32_c2_bm_bist} -halo 0.0

  # R90 takes the master's x upward, R270 downward
  set master [[lindex $insts 0] getMaster]
  set length [$master getWidth]
  foreach iterm [[lindex $insts 0] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} {
          continue
        }
        if {$orient eq "R90"} {
          set low [$box xMin]
        } else {
          set low [expr {$length - [$box xMax]}]
        }
        set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        add_pdn_stripe -grid $grid -layer Metal5 -width $width -pitch 700.0 \
          -offset [expr {double($low) / $dbu}] -number_of_straps 1 -nets [$net getName]
      }
    }
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
