read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / 1000.0}]
set die_y1 [expr {[$die yMax] / 1000.0}]

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# BUMP SITES
# Each rail has a bump every 50 um in both directions, VSS offset by half a
# pitch from VDD, both arrays centred on the die. A bump feeds the M9 straps
# of its net under its 16 um pad, at points 4 um apart along each strap.
set bump_pitch 50.0
set pad 16.0
set step 4.0
array set bump_offset [list VDD {0.0 0.0} VSS [list [expr {$bump_pitch / 2}] [expr {$bump_pitch / 2}]]]

proc centred {low high centre pitch margin} {
  set first [expr {$centre - floor(($centre - $low - $margin) / $pitch) * $pitch}]
  set sites {}
  for {set site $first} {$site <= $high - $margin} {set site [expr {$site + $pitch}]} {
    lappend sites [format %.3f $site]
  }
  return $sites
}

set lines {}
set summary {}
foreach net {VDD VSS} {
  lassign $bump_offset($net) dx dy
  set columns [centred 0.0 $die_x1 [expr {$die_x1 / 2 + $dx}] $bump_pitch [expr {$pad / 2}]]
  set rows [centred 0.0 $die_y1 [expr {$die_y1 / 2 + $dy}] $bump_pitch [expr {$pad / 2}]]

  # M9 straps of the net
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                        [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  if {![llength $straps]} {
    error "$net has no M9 straps"
  }

  set points {}
  set bumps 0
  foreach x $columns {
    foreach y $rows {
      set fed 0
      foreach strap $straps {
        lassign $strap strap_x strap_y0 strap_y1
        if {abs($strap_x - $x) > $pad / 2} {
          continue
        }
        for {set point [expr {$y - $pad / 2}]} {$point <= $y + $pad / 2 + 1e-6} {set point [expr {$point + $step}]} {
          if {$point >= $strap_y0 && $point <= $strap_y1} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point]
            incr fed
          }
        }
      }
      if {!$fed} {
        error "bump of $net at ($x, $y) meets no M9 strap of its net"
      }
      incr bumps
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  lappend summary "$net: $bumps bumps, [llength $points] points, columns $columns, rows $rows"
}

set out [open $::env(OUT) w]
puts $out [join $lines "\n"]
close $out
puts [join $summary "\n"]
