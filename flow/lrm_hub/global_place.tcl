# DENSE SPARES
# Placed while the release column is still fixed, so that they avoid it.
set spare_step dense
source flow/common/spares.tcl

# RELEASE COLUMN AND OUTPUT REGISTERS
# Free for legalization, sizing and scan again.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [$inst findITerm CLK] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Registers fixed for global placement released: $released"

source flow/common/scan_stitch.tcl

# INPUT BUFFERS AT THE PINS
# Global placement pulls each input port buffer to its loads, up to 150 um
# from the pin, and the top's driver then sees the whole wire (62 fF on the
# west record). Each buffer that is the only load of its port goes back to
# the pin, so that design repair buffers the long wire inward.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getName] eq "clk"} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "Input port buffers moved to their pins: $moved"

# RESET DISTRIBUTION
# rst_n reaches every reset register along the 222 um band from one pin at
# the west edge. Left to design repair, its tree missed the reset budget by
# 51.5 ps at about 60 D pins. The loads of every net of its buffer and
# inverter tree are split into 25 um stretches of the band instead, each
# with a buffer at the centre of its loads, and the trunks to those buffers
# get the repeaters below.
set stretch [expr {25 * [$block getDbUnitsPerMicron]}]
set reset_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set reset_nets [list [[$block findBTerm rst_n] getNet]]
set stretch_count 0
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  set net [lindex $reset_nets $index]
  set stretches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend reset_nets [[$inst findITerm Y] getNet]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend stretches [expr {($x - [$core xMin]) / $stretch}] [list $iterm $x $y]
  }
  if {[dict size $stretches] < 2} {
    continue
  }
  dict for {part loads} $stretches {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set buffer [odb::dbInst_create $block $reset_cell "reset_stretch_$stretch_count"]
    set local [odb::dbNet_create $block "reset_stretch_net_$stretch_count"]
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $local
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    incr stretch_count
  }
}
puts "Reset tree: [llength $reset_nets] nets, $stretch_count stretch buffers"

# REPEATERS
# The record and configuration wires cross up to 200 um of band. Design
# repair buffers every wire longer than the repeater pitch of the plan, and
# setup repair keeps those repeaters (SKIP_BUFFER_REMOVAL).
estimate_parasitics -placement
repair_design -max_wire_length 100 -verbose
global_connect
