# Layout picture of the top, offscreen in the GUI.
read_db $::env(STAGE_ODB)
set box [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]

# Partitions, the top's cells and its signal wires; the grid, taps and fill
# stay hidden, because the M8 and M9 mesh would cover everything.
foreach layer {M1 M2 M8 M9 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
save_image -area $area -width 900 $::env(IMAGE)
