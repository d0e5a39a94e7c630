# SCAN FLOPS
# The partitions' swap, which keeps each flop's name but makes it anew, so the
# region below comes after it.
source flow/common/scan_swap.tcl

# ADMISSION BROADCAST
# Both broadcast copies stay where the two channels meet the top region: the
# mouth of each channel from 30 um west of the hub to 6 um east of its west
# edge, and the band between them west of the hub. The encoder then fans its
# code bits out north and south in the top region. Left free, the placer
# pulls both copies east towards banks 1 and 3, and the 252 code bits cross
# the hub on M7. The copies start inside the region, or the global placer
# diverges (GPL-0304).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::plan_macro(u_hub) hub_x hub_y - - hub_height
lassign $::plan_macro(u_bank2) - south_y - - south_height
lassign $::plan_macro(u_bank0) - north_y
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set west [expr {$hub_x - round(30.0 / $site) * $site}]
set east [expr {$hub_x + round(6.0 / $site) * $site}]
set band_low $hub_y
set band_high [expr {$hub_y + $hub_height}]
set region [odb::dbRegion_create $block broadcast]
foreach {x0 y0 x1 y1} [list $west $band_high $east $north_y \
                          $west [expr {$south_y + $south_height}] $east $band_low \
                          $west $band_low $hub_x $band_high] {
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region broadcast]
set start_x [expr {round(($west + $hub_x) / 2 * $dbu)}]
set start_y [expr {round(($band_low + $band_high) / 2 * $dbu)}]
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_encoder.bc_*} [$inst getName]]} {
    $group addInst $inst
    $inst setLocation $start_x $start_y
    $inst setPlacementStatus PLACED
    incr members
  }
}
if {$members == 0} {
  error "no broadcast registers found for the broadcast region"
}
puts "Broadcast region: $members registers"
