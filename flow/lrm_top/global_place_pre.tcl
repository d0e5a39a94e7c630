# SPARE GRID
# The top's own rows outside the band's west end hold repeaters, port
# buffers and the broadcast copies, so the grid spans the top region alone:
# the band from the core's west edge to the hub. Each cluster takes the
# free row nearest to its grid point.
set spare_step region
source flow/common/spares.tcl

set hub [[ord::get_db_block] findInst u_hub]
if {$hub eq "NULL"} {
  error "spares: no u_hub to bound the top region"
}
set hub_box [$hub getBBox]
set region_x1 [$spares::core xMin]
set region_x2 [$hub_box xMin]
set region_y1 [$hub_box yMin]
set region_y2 [$hub_box yMax]
lassign $::env(SPARE_GRID) columns grid_rows
set count 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$region_x1 + ($column + 0.5) * ($region_x2 - $region_x1) / $columns}]
    set y [expr {$region_y1 + ($row + 0.5) * ($region_y2 - $region_y1) / $grid_rows}]
    lassign [spares::add_cluster [format g%02d $count] $x $y 0] at_x at_y
    puts [format "Spares: grid cluster g%02d at %.2f %.2f um" $count $at_x $at_y]
    incr count
  }
}
puts "Spares: $count grid clusters fixed in the top region"
