# Congestion map of the top, in the GUI offscreen, because the heat map lives
# there. A database from the flow's global route keeps the router's usage in
# its cell grid; a placed one is routed here first.
read_db $::env(STAGE_ODB)
set base $::env(CONGESTION)
if {[[ord::get_db_block] getGCellGrid] eq "NULL"} {
  source $::env(FASTROUTE_TCL)
  file delete -force $base.rpt
  global_route -congestion_report_file $base.rpt -allow_congestion -congestion_iterations 30 -verbose
}

set die [ord::get_db_block]
set box [$die getDieArea]
set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -width 900 $base.png
gui::dump_heatmap Routing $base.csv
