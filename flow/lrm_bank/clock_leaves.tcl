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
# then reads over 60 ps at the typical corner. A leaf with a register over
# 50 ps at the slow corner is split in two. The registers nearer to the slow
# ones than to the leaf's driver move to a copy of that driver, fed from the
# same net and placed among them, so that they keep the same number of stages.
# A buffer beside each slow register, as before, clocked it 15 ps later and
# left the leaf as long as it was, and the leaf routed again read 63 ps on
# registers that had read 34 ps.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

set slow_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {[regexp {^(SDF|DFF)} [[[$db_pin getInst] getMaster] getName]] && [get_property $pin slew_max] > 50.0} {
    dict lappend slow_pins [[$db_pin getNet] getName] $db_pin
  }
}

set split_buffers {}
set split_nets {}
set count 0
dict for {name pins} $slow_pins {
  set leaf [$block findNet $name]
  set driver [driver_of $leaf]
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} {
    continue
  }
  set parent [$input getNet]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [centre $pin] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  lassign [centre $driver] driver_x driver_y
  set group {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [centre $iterm] pin_x pin_y
    if {abs($pin_x - $x) + abs($pin_y - $y) < abs($pin_x - $driver_x) + abs($pin_y - $driver_y)} {
      lappend group $iterm
    }
  }
  set x 0.0
  set y 0.0
  foreach iterm $group {
    lassign [centre $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $group]}]
    set y [expr {$y + $pin_y / [llength $group]}]
  }

  # A leaf whose registers all gather round the slow ones keeps one driver,
  # moved among them.
  set registers 0
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {[llength $group] == $registers} {
    set moved [$driver getInst]
    $moved setLocation [expr {int($x)}] [expr {int($y)}]
    $moved setPlacementStatus PLACED
    lappend split_buffers [$moved getName]
    foreach routed [list $leaf $parent] {
      if {[$routed getWire] ne "NULL"} {
        odb::dbWire_destroy [$routed getWire]
      }
    }
    lappend split_nets $name [$parent getName]
    puts [format "Leaf %s: driver %s moved among its %d registers" $name [$moved getName] $registers]
    continue
  }

  incr count
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "clock_split$count"]
  set net [odb::dbNet_create $block "clock_split_net$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend split_buffers [$buffer getName]
  foreach routed [list $leaf $parent] {
    if {[$routed getWire] ne "NULL"} {
      odb::dbWire_destroy [$routed getWire]
    }
  }
  lappend split_nets [$net getName] $name [$parent getName]
  puts [format "Leaf %s: %d of its registers on %s, fed from %s" $name [llength $group] [$buffer getName] [$parent getName]]
}
set split_nets [lsort -unique $split_nets]
puts "ECO: [llength $split_buffers] leaf drivers new or moved, [llength $split_nets] nets to route again"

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
