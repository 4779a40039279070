# Writes the cuts of the supply grid (special wires) on V4 to V9 of database CHECK_DB to
# CUTS_OUT, one 'LAYER XMIN YMIN XMAX YMAX' line a cut in database units, for
# scripts/check_cut_spacing.py --cuts. Signal vias are not written: the check of the
# final GDS reads them.
set db [read_db $::env(CHECK_DB)]
set block [ord::get_db_block]
set layers {V4 V5 V6 V7 V8 V9}
set out [open $::env(CUTS_OUT) w]
puts $out "dbu_per_micron [$block getDbUnitsPerMicron]"
set count 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [lsearch -exact $layers [$layer getName]] < 0} {
          continue
        }
        puts $out "[$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}]\
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]"
        incr count
      }
    }
  }
}
close $out
puts "write_cuts: $count cuts of the supply grid on V4 to V9"
if {$count == 0} {
  error "write_cuts: no cut found"
}
