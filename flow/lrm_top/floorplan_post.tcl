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
          $cell setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
          $cell setPlacementStatus PLACED
        }
        incr count
      }
    }
  }
  puts "Broadcast region $bank: $count registers in ([expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]) ([expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}])"
}
