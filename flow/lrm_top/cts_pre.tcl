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
