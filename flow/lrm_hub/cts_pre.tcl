source flow/common/cts_pre.tcl

# ROOT GATE ENABLE
# The gate that joins cg_en to the wake terms goes right beside the root
# gate. The top times cg_en at the clock pin, and placement had put that
# gate among the wake logic, so cg_en ran out 145 um and back.
set enable_net [[$root findITerm ENA] getNet]
set enable_gate NULL
foreach iterm [$enable_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set enable_gate [$iterm getInst]
  }
}
if {$enable_gate eq "NULL"} {
  error "root gate enable [$enable_net getName] has no driver"
}
lassign [$root getLocation] root_x root_y
set gate_x [expr {$root_x + [[$root getMaster] getWidth]}]
if {$gate_x + [[$enable_gate getMaster] getWidth] > [$core xMax]} {
  set gate_x [expr {$root_x - [[$enable_gate getMaster] getWidth]}]
}
$enable_gate setLocation $gate_x $root_y
$enable_gate setPlacementStatus PLACED
detailed_placement
lassign [$enable_gate getLocation] x y
puts "Root gate enable [$enable_gate getName] ([[$enable_gate getMaster] getName]) at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
