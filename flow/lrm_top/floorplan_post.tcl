# SCAN FLOPS
# The partitions' swap, which keeps each flop's name but makes it anew, so the
# regions below come after it.
source flow/common/scan_swap.tcl

# ADMISSION BROADCAST
# Each bank's broadcast copy is held in the channel straight below (or above)
# that bank's broadcast pins. A copy that drives two banks from the channel
# mouth gives each bit a three-pin net whose Steiner trunk runs in the bank
# pin row, and the global router could not spread 263 such trunks over the
# channel. With a copy under each bank, the long run is the code input from
# the encoder, whose trunks lie at the copies' rows. The copies start inside
# their regions, or the global placer diverges (GPL-0304).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hub [[$block findInst u_hub] getBBox]
set margin [expr {round(2.0 * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_encoder\.bc_([a-z]+)\\?\[([0-9]+)\\?\]} [$inst getName] -> signal index]} {
    dict lappend members $signal [list $index $inst]
  }
}
if {![dict size $members]} {
  error "no broadcast registers found for the broadcast regions"
}

# A held cell starts on the row at its region's middle, in that row's
# orientation, so that its supply pins already meet the rails and the grid
# check of the floorplan sees them connected.
set ::row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set ::row_orient $row_y [$row getOrient]
}
proc start_in_region {cell x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set height [$site getHeight]
  set width [$site getWidth]
  set y [expr {$y0 + (($y1 - $y0) / 2 / $height) * $height}]
  if {![dict exists $::row_orient $y]} {
    error "no row at [expr {$y / 1000.0}] um for [$cell getName]"
  }
  $cell setOrient [dict get $::row_orient $y]
  $cell setLocation [expr {(($x0 + $x1) / 2 / $width) * $width}] $y
  $cell setPlacementStatus PLACED
}

# The scan flops have only QN, so an inverter follows each copy. It joins
# its flop's group, or it is left stranded inside a region at legalization.
proc output_inverters {inst} {
  set inverters {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set load [$sink getInst]
      if {$load ne $inst && [string match INV* [[$load getMaster] getName]]} {
        lappend inverters $load
      }
    }
  }
  return $inverters
}

# Each region takes the half of its channel next to the bank, so that the
# port buffers and repeaters keep the rows along the band.
set channel [expr {[[[$block findInst u_bank0] getBBox] yMin] - [$hub yMax]}]
set depth [expr {($channel / $row_height / 2) * $row_height}]

for {set bank 0} {$bank < 4} {incr bank} {
  set partition [$block findInst u_bank$bank]
  set box [$partition getBBox]
  set xs {}
  foreach iterm [$partition getITerms] {
    if {[string match bc_* [[$iterm getMTerm] getName]]} {
      set pin [$iterm getBBox]
      lappend xs [$pin xMin] [$pin xMax]
    }
  }
  set x0 [expr {(([tcl::mathfunc::min {*}$xs] - $margin) / $site_width) * $site_width}]
  set x1 [expr {(([tcl::mathfunc::max {*}$xs] + $margin) / $site_width + 1) * $site_width}]
  if {[$box yMin] >= [$hub yMax]} {
    set y1 [$box yMin]
    set y0 [expr {$y1 - $depth}]
  } else {
    set y0 [$box yMax]
    set y1 [expr {$y0 + $depth}]
  }
  set region [odb::dbRegion_create $block broadcast$bank]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region broadcast$bank]

  set count 0
  dict for {signal bits} $members {
    set width [expr {[llength $bits] / 4}]
    foreach bit $bits {
      lassign $bit index inst
      if {$index / $width == $bank} {
        foreach cell [concat [list $inst] [output_inverters $inst]] {
          $group addInst $cell
          start_in_region $cell $x0 $y0 $x1 $y1
        }
        incr count
      }
    }
  }
  puts "Broadcast region $bank: $count registers in ([expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]) ([expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}])"
}

# ROOT GATE ENABLES
# Each partition's cg_en input has a 150 ps budget, because its root gate
# sits at the clock pin and sees the edge a whole insertion delay ahead of
# its registers. The top's enable register for each partition, with the
# inverter behind its QN, is held in a small region beside that clock pin.
set half_width [expr {round(3.0 * $dbu)}]
set taken_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc enable_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      return $cells
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no register drives [[$iterm getInst] getName]/cg_en"
}

# The hub's enable register takes the hub's release outputs through eight
# levels of top logic. Left to the placer those gates spread along the band
# and the D path ran about 250 um back and forth, so the gates that feed
# only this register join its region.
proc exclusive_cone {register} {
  set cone [list $register]
  set frontier [list $register]
  for {set level 0} {$level < 12 && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {$inst eq $register && [[$iterm getMTerm] getName] ne "D"} {
          continue
        }
        set net [$iterm getNet]
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver $candidate
          }
        }
        if {$driver eq "NULL" || [llength [$net getBTerms]]} {
          continue
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock] || [lsearch -exact $cone $cell] >= 0} {
          continue
        }
        set exclusive 1
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [lsearch -exact $cone [$load getInst]] < 0} {
            set exclusive 0
          }
        }
        if {$exclusive} {
          lappend cone $cell
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  return [lrange $cone 1 end]
}

set core [$block getCoreArea]
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_hub} {
  set partition [$block findInst $name]
  set box [$partition getBBox]
  lassign [[$partition findITerm clk] getAvgXY] found pin_x pin_y
  if {$name eq "u_hub"} {
    set x0 [expr {(([$box xMin] - 2 * $half_width) / $site_width) * $site_width}]
    set x1 [$box xMin]
    set y0 [expr {[$core yMin] + (($pin_y - $half_width - [$core yMin]) / $row_height) * $row_height}]
    set y1 [expr {$y0 + 2 * ($half_width / $row_height + 1) * $row_height}]
  } else {
    set x0 [expr {(($pin_x - $half_width) / $site_width) * $site_width}]
    set x1 [expr {(($pin_x + $half_width) / $site_width + 1) * $site_width}]
    if {[$box yMin] >= [$hub yMax]} {
      set y1 [$box yMin]
      set y0 [expr {$y1 - $depth}]
    } else {
      set y0 [$box yMax]
      set y1 [expr {$y0 + $depth}]
    }
  }

  # Clear of the broadcast regions in the same channel
  foreach taken $taken_boxes {
    lassign $taken tx0 ty0 tx1 ty1
    if {$ty0 < $y1 && $ty1 > $y0 && $tx0 < $x1 && $tx1 > $x0} {
      if {$tx1 - $x0 < $x1 - $tx0} {
        set x0 [expr {($tx1 / $site_width + 1) * $site_width}]
      } else {
        set x1 [expr {($tx0 / $site_width) * $site_width}]
      }
    }
  }
  if {$x1 - $x0 < 4 * $site_width} {
    error "no room for the enable region of $name"
  }

  set region [odb::dbRegion_create $block enable_$name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region enable_$name]
  set cells [enable_cells [$partition findITerm cg_en]]
  if {$name eq "u_hub"} {
    lappend cells {*}[exclusive_cone [lindex $cells end]]
  }
  foreach cell $cells {
    $group addInst $cell
    start_in_region $cell $x0 $y0 $x1 $y1
  }
  puts "Enable region $name: [join [lmap cell $cells {$cell getName}] {, }] in ([expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]) ([expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}])"
}
