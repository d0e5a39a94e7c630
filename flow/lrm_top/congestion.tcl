# Global route of the placed top and its congestion map. Runs in the GUI,
# offscreen, because the congestion heat map lives there.
read_db $::env(STAGE_ODB)
source $::env(FASTROUTE_TCL)
set base $::env(CONGESTION)
file delete -force $base.rpt
global_route -congestion_report_file $base.rpt -allow_congestion -congestion_iterations 30 -verbose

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
