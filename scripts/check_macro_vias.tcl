# Own check of the power grid: every M4 supply bar of every macro (SRAMs and register
# files) must have at least one via to M5 of its own net, since the plan routes each
# bar's current through V4 into an M5 strap (design plan, "Power grid"). Reads the
# database CHECK_DB, prints each bar without a via, and fails on any such bar, on a
# database without macros or without M4 to M5 vias.
# usage: CHECK_DB=build/pcie_rxtl/7_trim.odb openroad -no_init -exit scripts/check_macro_vias.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {v} { global dbu; return [format %.3f [expr {$v / double($dbu)}]] }

foreach name {VDD VSS} {
  set vias($name) {}
  set net [$block findNet $name]
  if {$net eq "NULL"} { puts "check_macro_vias: FAIL, no net $name"; exit 1 }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend vias($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $vias($name)] == 0} { puts "check_macro_vias: FAIL, no M4 to M5 via on $name"; exit 1 }
}

set bars 0
set bare 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  incr macros
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} { puts "check_macro_vias: FAIL, [$inst getName] in orientation $orient, which the check does not read"; exit 1 }
  set bbox [$inst getBBox]
  set width [$master getWidth]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    if {$name ni {VDD VSS}} { puts "check_macro_vias: FAIL, supply pin $name of [$inst getName] is not VDD or VSS"; exit 1 }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        if {$orient eq "R0"} {
          set x1 [expr {[$bbox xMin] + [$box xMin]}]
          set x2 [expr {[$bbox xMin] + [$box xMax]}]
        } else {
          set x1 [expr {[$bbox xMin] + $width - [$box xMax]}]
          set x2 [expr {[$bbox xMin] + $width - [$box xMin]}]
        }
        set y1 [expr {[$bbox yMin] + [$box yMin]}]
        set y2 [expr {[$bbox yMin] + [$box yMax]}]
        set count 0
        foreach via $vias($name) {
          lassign $via vx1 vy1 vx2 vy2
          if {$vx2 > $x1 && $vx1 < $x2 && $vy2 > $y1 && $vy1 < $y2} { incr count }
        }
        incr bars
        if {$count == 0} {
          incr bare
          puts "bar without via: [$inst getName] $name M4 ([um $x1], [um $y1]) - ([um $x2], [um $y2]) um"
        }
      }
    }
  }
}
puts "check_macro_vias: $macros macros, $bars M4 supply bars, $bare without a via to M5"
if {$macros == 0 || $bars == 0} { puts "check_macro_vias: FAIL, no macro supply bar read"; exit 1 }
if {$bare > 0} { puts "check_macro_vias: FAIL"; exit 1 }
puts "check_macro_vias: PASS"
