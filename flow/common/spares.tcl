# The hook that sources this file sets spare_step: grid before global
# placement, dense after it. Hooks run inside a procedure, so the state that
# the procedures below share lives in a namespace of its own.
namespace eval spares {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spares::block $block
set spares::core $core

# MIX
# Role and cell of each spare. The dense clusters add their own four, and a
# third low tie, to the plain mix.
set spares::plain_mix {
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx2 inv_1 INVx2
  ao21_0 AO21x1 oa21_0 OA21x2 ao22_0 AO22x1 buf_0 BUFx2 buf_1 BUFx4f flop_0 SDFHx1
}
set spares::dense_mix {flop_1 SDFHx1 nand2_2 NAND2x1 ao21_1 AO21x1 inv_2 INVx2}
set spares::vt _ASAP7_75t_L

# ROWS AND OBSTACLES
# Every placed cell that is fixed or firm, every tap and every hard blockage
# is an obstacle in the rows it covers. Movable cells are not, because
# detailed placement moves them off the fixed spares later.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 1 $rows]
set spares::rows $rows
set spares::row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

proc spares::add_obstacle {x1 y1 x2 y2} {
  variable obstacles
  variable row_height
  variable core
  set first [expr {max(0, ($y1 - [$core yMin]) / $row_height)}]
  set last [expr {($y2 - 1 - [$core yMin]) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend obstacles $index [list $x1 $x2]
  }
}

set spares::supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net isSpecial]} {
    dict set spares::supplies [$net getSigType] $net
  }
}
if {[dict size $spares::supplies] != 2} {
  error "spares: no single power and ground net"
}

set spares::obstacles {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  set fixed [expr {$status in {FIRM LOCKED COVER} || [[$inst getMaster] getType] eq "CORE_WELLTAP"}]
  if {![$inst isPlaced] || !$fixed || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  spares::add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    spares::add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The free stretch of row nearest to a point that takes a cluster of the
# given width, as {distance x row}.
proc spares::nearest_room {x y width} {
  variable rows
  variable obstacles
  variable row_height
  variable core
  set best {}
  foreach row $rows {
    lassign $row x1 y1 x2 y2 orient site
    set distance_y [expr {abs(($y1 + $y2) / 2 - $y)}]
    if {[llength $best] && $distance_y >= [lindex $best 0]} {
      continue
    }
    set index [expr {($y1 - [$core yMin]) / $row_height}]
    set taken [expr {[dict exists $obstacles $index] ? [lsort -integer -index 0 [dict get $obstacles $index]] : {}}]
    set start $x1
    foreach span [concat $taken [list [list $x2 $x2]]] {
      lassign $span from to
      set end [expr {min($from, $x2)}]
      set left [expr {$x1 + (($start - $x1 + $site - 1) / $site) * $site}]
      set right [expr {$x1 + (($end - $width - $x1) / $site) * $site}]
      if {$end > $start && $right >= $left} {
        set wanted [expr {$x1 + ((round($x - $width / 2.0) - $x1) / $site) * $site}]
        set place [expr {min(max($wanted, $left), $right)}]
        set distance [expr {abs($place + $width / 2.0 - $x) + $distance_y}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $place $row]
        }
      }
      set start [expr {max($start, $to)}]
      if {$start >= $x2} {
        break
      }
    }
  }
  if {![llength $best]} {
    error "spares: no row has room for $width at ($x, $y)"
  }
  return $best
}

# CLUSTER
# The cells stand side by side in one row, fixed and don't-touch, each input
# on a low tie, at most 13 inputs a tie, and every output open.
proc spares::add_cluster {name x y dense} {
  variable block
  variable supplies
  variable plain_mix
  variable dense_mix
  variable vt
  set db [ord::get_db]
  set mix [expr {$dense ? [concat $plain_mix $dense_mix] : $plain_mix}]
  set ties [expr {$dense ? 3 : 2}]
  set cells {}
  for {set tie 0} {$tie < $ties} {incr tie} {
    lappend cells tielo_$tie TIELOx1
  }
  lappend cells {*}$mix tiehi_0 TIEHIx1

  set width 0
  set created {}
  foreach {role cell} $cells {
    set master [$db findMaster $cell$vt]
    if {$master eq "NULL"} {
      error "spares: no cell $cell$vt"
    }
    set inst [odb::dbInst_create $block $master spare_${name}_$role]
    if {$inst eq "NULL"} {
      error "spares: spare_${name}_$role exists already"
    }
    lappend created $role $inst
    set width [expr {$width + [$master getWidth]}]
  }

  set inputs {}
  foreach {role inst} $created {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set per_tie [expr {int(ceil(double([llength $inputs]) / $ties))}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set net [odb::dbNet_create $block spare_${name}_tielo_${tie}_net]
    [[dict get $created tielo_$tie] findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $per_tie}] [expr {($tie + 1) * $per_tie - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }

  lassign [nearest_room $x $y $width] distance place row
  lassign $row x1 y1 x2 y2 orient
  # global_connect passes over don't-touch cells, so the supplies are joined
  # here, before the cells are marked.
  foreach {role inst} $created {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind in {POWER GROUND}} {
        $iterm connect [dict get $supplies $kind]
      }
    }
    $inst setOrient $orient
    $inst setLocation $place $y1
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    set place [expr {$place + [[$inst getMaster] getWidth]}]
  }
  add_obstacle [expr {$place - $width}] $y1 $place $y2
  return [list [expr {($place - $width / 2.0) / [$block getDbUnitsPerMicron]}] [expr {$y1 / double([$block getDbUnitsPerMicron])}]]
}

# GRID
# SPARE_GRID columns by rows over the standard-cell area below the lowest
# macro (the whole core where there is none), and one cluster in each
# channel between neighbouring macros that holds rows.
if {$spare_step eq "grid"} {
  lassign $::env(SPARE_GRID) columns grid_rows
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  set macros [lsort -integer -index 0 $macros]
  set band_top [$core yMax]
  foreach macro $macros {
    set band_top [expr {min($band_top, [lindex $macro 2])}]
  }
  set count 0
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set y [expr {[$core yMin] + ($row + 0.5) * ($band_top - [$core yMin]) / $grid_rows}]
      spares::add_cluster [format g%02d $count] $x $y 0
      incr count
    }
  }

  set channels 0
  foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
    set from [lindex $left 1]
    set to [lindex $right 0]
    set channel_rows {}
    foreach row $rows {
      lassign $row x1 y1 x2
      if {$x1 >= $from && $x2 <= $to && $y1 >= $band_top} {
        lappend channel_rows $row
      }
    }
    if {![llength $channel_rows]} {
      continue
    }
    set low [lindex $channel_rows 0 1]
    set high [lindex $channel_rows end 3]
    set x [expr {(max($from, [lindex $channel_rows 0 0]) + min($to, [lindex $channel_rows 0 2])) / 2}]
    lassign [spares::add_cluster c$channels $x [expr {($low + $high) / 2}] 0] at_x at_y
    puts [format "Spares: channel cluster c%d at %.2f %.2f um" $channels $at_x $at_y]
    incr channels
  }
  puts "Spares: $count grid clusters and $channels channel clusters fixed"
}

# DENSE CLUSTERS
# Each SPARE_DENSE group stands at the centre of its logic: the instances
# named (or the drivers of the macro pins named as INSTANCE/PIN) and the
# cells on their data nets, one level each way. A group that names a second
# set of instances moves from that centre toward them, by half the distance
# and at most 10 um.
proc spares::neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ![[$cell getMaster] isBlock] && ![string match TIE* [[$cell getMaster] getName]]} {
        lappend found $cell
      }
    }
  }
  return $found
}

proc spares::centre_of {patterns} {
  variable block
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      lassign [split $pattern /] inst_pattern pin_pattern
      if {![string match $inst_pattern $name]} {
        continue
      }
      if {$pin_pattern eq ""} {
        lappend found $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[string match $pin_pattern [[$iterm getMTerm] getName]] && $net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && ![string match TIE* [[[$other getInst] getMaster] getName]]} {
              lappend found [$other getInst]
            }
          }
        }
      }
    }
  }
  if {![llength $found]} {
    return {}
  }
  set cells $found
  foreach inst $found {
    lappend cells {*}[neighbours $inst]
  }
  set cells [lsort -unique $cells]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] [llength [lsort -unique $found]] [llength $cells]]
}

if {$spare_step eq "dense"} {
  set total 0
  foreach group $::env(SPARE_DENSE) {
    lassign $group name count patterns toward
    set centre [spares::centre_of $patterns]
    if {![llength $centre]} {
      error "spares: group $name matches no instance"
    }
    lassign $centre x y named cells
    if {[llength $toward]} {
      set facing [spares::centre_of $toward]
      if {![llength $facing]} {
        error "spares: group $name faces no instance"
      }
      lassign $facing to_x to_y
      set distance [expr {hypot($to_x - $x, $to_y - $y)}]
      set step [expr {min($distance / 2, 10.0 * $dbu)}]
      if {$distance > 0} {
        set x [expr {$x + $step * ($to_x - $x) / $distance}]
        set y [expr {$y + $step * ($to_y - $y) / $distance}]
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      lassign [spares::add_cluster $name$index $x $y 1] at_x at_y
      puts [format "Spares: dense cluster %s%d at %.2f %.2f um" $name $index $at_x $at_y]
    }
    puts [format "Spares: group %s centred at %.2f %.2f um on %d named and %d cells" \
            $name [expr {$x / $dbu}] [expr {$y / $dbu}] $named $cells]
    incr total $count
  }
  puts "Spares: $total dense clusters fixed"
}
