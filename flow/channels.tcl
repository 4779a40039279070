# MACRO CHANNELS
# A channel is the gap between two macros of one row that face each other. The macros and
# the core edge close it on three sides, and it opens to the rest of the core at its mouth.
# The macros block M1 to M4, so over them only M6 runs east-west: a net between two
# channels leaves one through its mouth and enters the other through its mouth (run P9:
# such nets carried four times their half perimeter of wire, and so did the lclk tree).
# Channels are found from the placed macros, so the floorplan script stays their only source.
# The clock tree script keeps its groups and buffers within one channel or out of the rows.

# Returns channels as {x0 y0 x1 y1 mouth_y direction} in database units, where direction is
# -1 for a channel that opens downwards (north row) and +1 for one that opens upwards.
proc macro_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # The gap to the nearest macro on the right that shares part of the row
  set gaps {}
  foreach left $boxes {
    lassign $left lx0 ly0 lx1 ly1
    set nearest {}
    foreach right $boxes {
      lassign $right rx0 ry0 rx1 ry1
      if {$rx0 < $lx1 || $ry1 <= $ly0 || $ry0 >= $ly1} {
        continue
      }
      if {$nearest eq {} || $rx0 < [lindex $nearest 0]} {
        set nearest $right
      }
    }
    if {$nearest eq {}} {
      continue
    }
    lassign $nearest rx0 ry0 rx1 ry1
    if {$rx0 - $lx1 < $dbu} {
      continue
    }
    lappend gaps [list $lx1 [expr {max($ly0, $ry0)}] $rx0 [expr {min($ly1, $ry1)}]]
  }
  # Gaps stacked on one another, as between two pairs of register files, form one channel
  set merged 1
  while {$merged} {
    set merged 0
    set count [llength $gaps]
    for {set i 0} {$i < $count && !$merged} {incr i} {
      for {set j 0} {$j < $count && !$merged} {incr j} {
        if {$i == $j} {
          continue
        }
        lassign [lindex $gaps $i] ax0 ay0 ax1 ay1
        lassign [lindex $gaps $j] bx0 by0 bx1 by1
        if {$ax0 == $bx0 && $ax1 == $bx1 && $ay1 == $by0} {
          set gaps [lreplace $gaps [expr {max($i, $j)}] [expr {max($i, $j)}]]
          set gaps [lreplace $gaps [expr {min($i, $j)}] [expr {min($i, $j)}] [list $ax0 $ay0 $ax1 $by1]]
          set merged 1
        }
      }
    }
  }
  # The mouth faces away from the core edge that the channel touches
  set channels {}
  foreach gap [lsort -unique $gaps] {
    lassign $gap x0 y0 x1 y1
    if {[$core yMax] - $y1 <= [expr {$y0 - [$core yMin]}]} {
      lappend channels [list $x0 $y0 $x1 $y1 $y0 -1]
    } else {
      lappend channels [list $x0 $y0 $x1 $y1 $y1 1]
    }
  }
  return $channels
}

# The index of the channel that holds the point, or -1 outside every channel. Macro pins
# lie just inside the macro's edge, so the test reaches one micron into the macros.
proc channel_of {channels x y} {
  set reach [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}

# Where a pin is: its shapes' centre, or its instance's centre
proc iterm_point {iterm} {
  set average [$iterm getAvgXY]
  if {[lindex $average 0]} {
    return [lrange $average 1 2]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves a point that lies in a channel or a macro out of its row through the mouth, so that
# a driver placed there reaches every channel of the row through the channels' mouths
proc out_of_rows {channels x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach channel $channels {
    lappend boxes [lrange $channel 0 3]
  }
  set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  for {set step 0} {$step < 8} {incr step} {
    set inside {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside $box
        break
      }
    }
    if {$inside eq {}} {
      break
    }
    lassign $inside x0 y0 x1 y1
    set y [expr {$y > $middle ? $y0 - $dbu : $y1 + $dbu}]
  }
  return [list $x $y]
}
