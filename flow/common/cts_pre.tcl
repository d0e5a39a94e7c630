set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOT GATE
# The top balances its tree to the clock pin, so the root gate stands right
# at that pin and the whole tree of the partition hangs below it.
set root [$block findInst u_root_gate.u_icg]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set width [[$root getMaster] getWidth]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
$root setLocation $x $y
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus FIRM
lassign [$root getLocation] x y
puts "Root gate [$root getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"

# MACRO CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net here and join the
# nearest leaf of the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::macro_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "Macro clock pins off the tree: [expr {[llength $::macro_clock_pins] / 2}]"
