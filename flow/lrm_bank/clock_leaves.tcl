source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPAIR_ODB)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
remove_fillers

# CLOCK LEAVES
# Leaf nets take the signal layers, and a gated entry's leaf can run 100 um
# on M2 and M3 round a memory to its farthest registers, whose clock slew
# then reads over 60 ps at the typical corner. Registers over 57 ps at the
# slow corner, where the flow's extraction reads 2 to 3 ps above sign-off's,
# get a buffer of their own beside them, fed from the leaf. The leaf and the
# buffer's net are routed again. Each such register is clocked about 15 ps
# later, so a port register at 56 ps stays on its leaf: split, it took the
# port skew from 27 to 47 ps.
set split_buffers {}
set split_nets {}
set far_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > 57.0} {
    set db_pin [sta::sta_to_db_pin $pin]
    dict lappend far_pins [[$db_pin getNet] getName] $pin
  }
}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
dict for {name pins} $far_pins {
  set leaf [$block findNet $name]
  set x 0
  set y 0
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -buffer_name clock_split -net_name clock_split_net
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      dict set existing [$inst getName] 1
      $inst setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
      $inst setPlacementStatus PLACED
      lappend split_buffers [$inst getName]
      set output [[$inst findITerm Y] getNet]
      $output setSigType CLOCK
      lappend split_nets [$output getName]
    }
  }
  if {[$leaf getWire] ne "NULL"} {
    odb::dbWire_destroy [$leaf getWire]
  }
  lappend split_nets $name
}
puts "ECO: [llength $split_buffers] clock buffers for [dict size $far_pins] leaves"


# LEGALIZE
# Only the new buffers move, each with a site free on either side.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $split_buffers [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padded {}
foreach name $split_buffers {
  lappend padded [get_cells $name]
}
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set nets [open $::env(REPAIR_NETS) w]
foreach name $split_nets {
  puts $nets $name
}
close $nets
write_db $::env(RESULTS_DIR)/5_4_repair.odb
