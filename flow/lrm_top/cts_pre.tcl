# PARTITION CLOCK PINS
# The tree builder would balance the partitions' clock pins with the top's
# registers, so that the partitions' own registers come a whole insertion
# delay late. The pins leave the net here, and each gets a buffer of its own
# off the root once the register tree is built.
set block [ord::get_db_block]
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {lrm_bank lrm_hub}} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::partition_clock_pins $iterm [$iterm getNet]
  $iterm disconnect
}
puts "Partition clock pins off the tree: [expr {[llength $::partition_clock_pins] / 2}]"

# RETURN INPUTS
# Each chip return input that reaches the hub gets a wire of its own: a
# BUFx6f at the port drives the hub's pin alone, 73 um south across a bank
# on M7 (crossing.tcl), and the port's first buffer keeps the top's own
# loads. Placement left the hub's pin on a BUFx2 that also drove the top's
# logic, some with hold buffers for the top's registers in series, 80 to
# 126 ps from the port to the hub's pin at SS (run release_1_2), where the
# hub's budget leaves the top about 100 ps. With M7's 13 ohm and 0.12 fF a
# micron as extracted, a BUFx6f's repeater pitch is about 170 um, so the
# run has no repeater (record lrm_top_return_wire).
# Buffers that drive nothing after the move are removed.
#
# The hub's pins need some delay at FF for hold, and hold repair put its
# delay cells on the run itself, where the legalizer moved them into the
# gap between the banks and the run went round by them (155 ps for
# ret_em_tag[0]). The run is kept from repair, so that the delay cells go
# in ahead of the driver, at the port.
proc return_buffer_tree {net} {
  set buffers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

set hub [$block findInst u_hub]
set wire_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set return_wires 0
set return_removed 0
foreach port [$block getBTerms] {
  if {![string match ret_* [$port getName]] || [$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set port_net [$port getNet]
  set buffers [return_buffer_tree $port_net]
  set hub_pin NULL
  foreach net [concat [list $port_net] [lmap buffer $buffers {[$buffer findITerm Y] getNet}]] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $hub} {
        set hub_pin $iterm
      }
    }
  }
  if {$hub_pin eq "NULL"} {
    continue
  }

  set driver [odb::dbInst_create $block $wire_master return_driver_$return_wires]
  set wire [odb::dbNet_create $block return_wire_$return_wires]
  $hub_pin disconnect
  [$driver findITerm A] connect $port_net
  [$driver findITerm Y] connect $wire
  $hub_pin connect $wire
  $wire setDoNotTouch 1
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$wire_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  incr return_wires

  for {set pass 0} {$pass < 10} {incr pass} {
    set idle {}
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        lappend idle $buffer
      }
    }
    if {[llength $idle] == 0} {
      break
    }
    foreach buffer $idle {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr return_removed
    }
    set buffers [return_buffer_tree $port_net]
  }
}
puts "Return inputs on a wire of their own to the hub: $return_wires, buffers removed: $return_removed"
