source $::env(FLOW_DIR)/setup.tcl
load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps that also pass over the SRAMs, and the
# M8/M9 mesh whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The M6 pairs are centred 2.7 um from the north and south core edges, so the
# macros on both edges have M6 within half a pitch of their outer supply bars
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.364
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 2.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Wider cut pitches keep the V6 and V8 arrays at legal spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# REGISTER FILES
# Three M5 pairs per register file, the middle one on the macro's centre line, each
# with an M7 pair right above it, so the current of every M6 crossing goes straight
# up to M8 instead of along M6
# The grid has no halo above and below the register files, since they stand stacked
# (the header queue's pairs abut, the egress column stands 32 nm apart). With 0.5 um
# there, each macro's grid kept its straps clear of its neighbour's halo, so the straps
# of both stopped short of the seam: the two M4 bars of each macro next to a seam (14
# bars in all) had no via to M5, pdngen reported the 4 nm overlaps it could not use
# (PDN-0110), and it removed seven M2 to M5 and M5 to M6 via stacks whose enclosures
# reached into a halo (PDN-0195; runs P13 to P17). Grids of their own for the stacked
# macros, with the halo only on the outer edges, left the bottom bar of each upper
# macro without via again, since its vias stood in the lower macro's grid. Without the
# halo, the core's M5 straps above the header queue end 36 nm inside an M6 strap, too
# little for a via (seven PDN-0110 notices at y 69.43 um); they had no via there with
# the halo either.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo {0.5 0 0.5 0}
add_pdn_stripe -grid register_files -layer M5 -width 0.312 -spacing 0.072 -pitch 2.8 -offset 1.032
add_pdn_stripe -grid register_files -layer M7 -width 0.288 -spacing 0.096 -pitch 2.8 -offset 1.044
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}

# SRAM PINS
# The SRAMs' supply pins are M4 bars, reached from the core's M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# DOUBLE VIA ARRAYS
# Where a core M7 strap ends at the top edge of the header queue's register files, inside
# the M6 strap that runs along that edge, the core grid and the register files' grid each
# put an M6 to M7 and an M7 to M8 array on the same crossing, 2 to 4 nm apart in y. Their
# cuts overlap, and the merged V7 cuts stand 44 nm apart against the kit's 45 (V7.S.1-2-3;
# scripts/check_cut_spacing.py). Of two arrays of one net whose cuts overlap, one is
# removed and the other stays, so every crossing keeps its connection: the one whose metal
# reaches out of the net's straps on its layers goes (the M6 to M7 array whose M7 reaches
# 4 nm below the strap's end); where both fit, the one with the higher origin.
proc net_layer_boxes {net} {
  set shapes [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Metal boxes of a via array, {layer x0 y0 x1 y1} each, and its cut boxes
proc via_boxes {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  lassign [$box getViaXY] x y
  set metal {}
  set cuts {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    set entry [list [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
      [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    if {[$layer getType] eq "CUT"} {
      lappend cuts $entry
    } else {
      lappend metal $entry
    }
  }
  return [list $metal $cuts]
}

proc inside_straps {metal straps} {
  foreach entry $metal {
    lassign $entry layer x0 y0 x1 y1
    set held 0
    if {[dict exists $straps $layer]} {
      foreach strap [dict get $straps $layer] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} {
          set held 1
          break
        }
      }
    }
    if {!$held} {
      return 0
    }
  }
  return 1
}

proc cuts_overlap {cuts_a cuts_b} {
  foreach a $cuts_a {
    lassign $a la ax0 ay0 ax1 ay1
    foreach b $cuts_b {
      lassign $b lb bx0 by0 bx1 by1
      if {$la eq $lb && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 && $a ne $b} {
        return 1
      }
    }
  }
  return 0
}

set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set straps [net_layer_boxes $net]
  # Via arrays of one layer pair whose outlines overlap, found through a 2 um bucket grid
  # (coordinates are positive: the die starts at the origin)
  set buckets [dict create]
  set arrays {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set index [llength $arrays]
      lappend arrays [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set bx [expr {[$box xMin] / 2000}]} {$bx <= [$box xMax] / 2000} {incr bx} {
        for {set by [expr {[$box yMin] / 2000}]} {$by <= [$box yMax] / 2000} {incr by} {
          dict lappend buckets "$bottom $bx $by" $index
        }
      }
    }
  }
  set pairs [dict create]
  dict for {key members} $buckets {
    set count [llength $members]
    for {set m 0} {$m < $count} {incr m} {
      lassign [lindex $arrays [lindex $members $m]] a ax0 ay0 ax1 ay1
      for {set n [expr {$m + 1}]} {$n < $count} {incr n} {
        lassign [lindex $arrays [lindex $members $n]] b bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
          dict set pairs "[lindex $members $m] [lindex $members $n]" 1
        }
      }
    }
  }
  set doomed [dict create]
  foreach pair [dict keys $pairs] {
    lassign $pair i j
    set a [lindex $arrays $i 0]
    set b [lindex $arrays $j 0]
    lassign [via_boxes $a] metal_a cuts_a
    lassign [via_boxes $b] metal_b cuts_b
    if {![cuts_overlap $cuts_a $cuts_b]} {
      continue
    }
    set in_a [inside_straps $metal_a $straps]
    set in_b [inside_straps $metal_b $straps]
    if {$in_a != $in_b} {
      set loser [expr {$in_a ? $b : $a}]
    } else {
      # Both fit or neither does: the one with the higher origin goes, then the one further right
      lassign [$a getViaXY] xa ya
      lassign [$b getViaXY] xb yb
      if {$ya == $yb && $xa == $xb} {
        error "double via arrays of [$net getName] at one origin $xa $ya"
      }
      set loser [expr {($ya > $yb || ($ya == $yb && $xa > $xb)) ? $a : $b}]
    }
    dict set doomed $loser "[$net getName] at [$loser getViaXY]"
  }
  dict for {box where} $doomed {
    puts "removed double via array of $where"
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "double via arrays removed: $removed"

# Every supply pin must reach the grid; check_power_grid stops the stage otherwise
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(BUILD)/reports/grid_$net.rpt
}
save_stage 3_pdn
