# RELEASE COLUMN
# The final 2:1, the default actions and the output registers stand where the
# west record meets the east records, under the bank1 and bank3 record pins of
# their own bit, so that the band carries one record at every x. Each output
# register is fixed there for global placement, which then pulls its
# multiplexers beside it, and is free again for legalization and repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc pin_x {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "release column: no port $name"
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set status_width 10
set tag_width 9
set column {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_release\.rel_data\\\[([0-9]+)\\\]} $name -> bit]} {
    set source "bank1_rec_data\[$bit\]"
  } elseif {[regexp {^u_release\.rel_status\\\[([0-9]+)\\\]} $name -> bit]} {
    set source "bank1_rec_status\[[expr {max($bit - $tag_width, 0)}]\]"
  } elseif {[regexp {^u_release\.(rel_valid|held)\$} $name]} {
    set source bank1_rec_ready
  } else {
    continue
  }
  lappend column [list [pin_x $block $source] $inst]
}
if {[llength $column] != 320 + $status_width + $tag_width + 2} {
  error "release column: found [llength $column] registers"
}

# Eight rows in the middle of the band, so that neighbouring bits, 0.225 um
# apart at the pins, never share a row within a flop's width.
set stack 8
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set first_row [expr {[$core yMin] + int(($middle - [$core yMin]) / $row_height - $stack / 2) * $row_height}]
set index 0
foreach entry [lsort -integer -index 0 $column] {
  lassign $entry x inst
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {$first_row + ($index % $stack) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts "Release column: $index registers fixed from [expr {double([lindex $column 0 0]) / $dbu}] um"

# OUTPUT REGISTERS AT THEIR PINS
# A register that drives one output port and nothing else is fixed near its
# pin for global placement, and is free again afterwards. The lane registers
# of banks 0 and 2 had stood at the east end of the band, 220 um from their
# pins at the west edge, and missed the 180 ps left of their output budget
# by 41 ps.
proc only_load {net} {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
  return [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0}]
}

proc port_register {port} {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return NULL
    }
  }
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL" || ![only_load $net]} {
      return NULL
    }
  }
}

# Registers at a side pin fill the rows nearest to it from the core edge
# inwards. Registers at a top or bottom pin stand under it, in the eight
# rows nearest to that edge.
set fixed 0
set filled {}
set stacked {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [string match rel_* [$port getName]]} {
    continue
  }
  set inst [port_register $port]
  if {$inst eq "NULL" || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  if {$pin_x <= [$core xMin] || $pin_x >= [$core xMax]} {
    set row [expr {min(max(int(($pin_y - [$core yMin]) / $row_height), 0), int(([$core yMax] - [$core yMin]) / $row_height) - 1)}]
    set key [list [expr {$pin_x <= [$core xMin]}] $row]
    set offset [expr {[dict exists $filled $key] ? [dict get $filled $key] : 0}]
    dict set filled $key [expr {$offset + $width}]
    set x [expr {$pin_x <= [$core xMin] ? [$core xMin] + $offset : [$core xMax] - $offset - $width}]
  } else {
    set top [expr {$pin_y >= [$core yMax]}]
    set count [expr {[dict exists $stacked $top] ? [dict get $stacked $top] : 0}]
    dict set stacked $top [expr {$count + 1}]
    set rows [expr {int(([$core yMax] - [$core yMin]) / $row_height)}]
    set row [expr {$top ? $rows - 1 - $count % $stack : $count % $stack}]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  }
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
  $inst setPlacementStatus FIRM
  incr fixed
}
puts "Output registers fixed at their pins: $fixed"

# SPARE CELLS
# The grid clusters go in after the fixed registers, which they avoid.
set spare_step grid
source flow/common/spares.tcl
