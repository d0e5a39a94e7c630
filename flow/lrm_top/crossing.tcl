# CROSSING NETS
# A top net from a cell at a die edge straight across a bank into a
# partition pin can only cross the bank on M7, which the plan gives to top
# wires over a partition. The global router counts a few M7 tracks a cell
# there, and sent some of the chip's return inputs from the north edge
# round bank 1 through the gap between the banks on M2 and M3 instead:
# 151 um for a distance of 73 um, 85 ps of wire and a 261 ps edge at the
# hub's pin, where the hub's first cell then took 90 ps, and flat timing
# missed setup by 93.6 ps (run release_1_1). Each net with one partition
# pin as its load, the driver within 5 um of the pin's column and at least
# 40 um away, whose guides run more than 1.4 times that distance, gets new
# guides: M7 alone along a column 13 global-route cells wide, and every
# layer from the pin's up to M7 in the cells around each end, outside the
# partition. The detailed router then picks the column's free M7 tracks
# among the supply straps. The chip return inputs' own wires to the hub
# take the column from 1.1 times the distance.

proc crossing_guide_length {net step} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy]) - $step}]
  }
  return $length
}

proc crossing_column_guides {net step} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set layers {M1 M2 M3 M4 M5 M6 M7}
  set xmin 1e12; set xmax -1e12; set ymin 1e12; set ymax -1e12
  set ends {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    set xmin [expr {min($xmin, $x)}]; set xmax [expr {max($xmax, $x)}]
    set ymin [expr {min($ymin, $y)}]; set ymax [expr {max($ymax, $y)}]
    lappend ends $iterm $x $y
  }
  set x0 [expr {max([$die xMin], (int($xmin) / $step - 6) * $step)}]
  set x1 [expr {min([$die xMax], (int($xmax) / $step + 7) * $step)}]
  set y0 [expr {max([$die yMin], (int($ymin) / $step) * $step)}]
  set y1 [expr {min([$die yMax], (int($ymax) / $step + 1) * $step)}]
  $net clearGuides
  set m7 [$tech findLayer M7]
  odb::dbGuide_create $net $m7 $m7 [odb::new_Rect $x0 $y0 $x1 $y1] 0
  foreach {iterm x y} $ends {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      # From the partition pin's layer up, from the pin out past the
      # partition's edge into the channel
      set geometry [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
      set first [lsearch -exact $layers [[[lindex $geometry 0] getTechLayer] getName]]
      set box [$inst getBBox]
      if {$y >= [$box yMax] - 2 * $step} {
        set by0 [expr {(int($y) / $step - 1) * $step}]
        set by1 [expr {(int([$box yMax]) / $step + 4) * $step}]
      } else {
        set by0 [expr {(int([$box yMin]) / $step - 3) * $step}]
        set by1 [expr {(int($y) / $step + 2) * $step}]
      }
    } else {
      set first 0
      set by0 [expr {(int($y) / $step - 2) * $step}]
      set by1 [expr {(int($y) / $step + 3) * $step}]
    }
    set by0 [expr {max([$die yMin], $by0)}]
    set by1 [expr {min([$die yMax], $by1)}]
    set bx0 [expr {max([$die xMin], (int($x) / $step - 6) * $step)}]
    set bx1 [expr {min([$die xMax], (int($x) / $step + 7) * $step)}]
    for {set i $first} {$i < [llength $layers]} {incr i} {
      set layer [$tech findLayer [lindex $layers $i]]
      set above [$tech findLayer [lindex $layers [expr {min($i + 1, [llength $layers] - 1)}]]]
      odb::dbGuide_create $net $layer $above [odb::new_Rect $bx0 $by0 $bx1 $by1] 0
    }
  }
}

proc crossing_nets {} {
  set block [ord::get_db_block]
  set xs [[$block getGCellGrid] getGridX]
  set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set units [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    if {![[[$load getInst] getMaster] isBlock] || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$driver getAvgXY] - x0 y0
    lassign [$load getAvgXY] - x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {abs($x1 - $x0) > 5 * $units || $distance < 40 * $units} {
      continue
    }
    # A chip return input's own wire to the hub (cts_pre.tcl) takes the
    # column once its guides run 10% over the distance, since its delay
    # counts on M7. Through the gap between the banks on M2 and M3 it ran
    # 1.3 times the distance, at three times M7's resistance a micron.
    set stretch [expr {[string match return_wire_* [$net getName]] ? 1.1 : 1.4}]
    set length [crossing_guide_length $net $step]
    if {$length <= $stretch * $distance} {
      continue
    }
    puts [format "Crossing net %s: guides of %.1f um for %.1f um, %s into %s/%s" [$net getName] \
      [expr {double($length) / $units}] [expr {double($distance) / $units}] \
      [[[$driver getInst] getMaster] getName] [[$load getInst] getName] [[$load getMTerm] getName]]
    crossing_column_guides $net $step
    incr count
  }
  return $count
}
