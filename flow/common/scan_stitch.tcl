# Scan chains by location, after global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr {round(5.4 * $dbu)}]

# SCAN FLOPS BY CLOCK
set clocks {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -cells] {
    dict set clocks [[sta::sta_to_db_inst $register] getName] [get_name $clock]
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  # A spare flop has its clock on a low tie and joins no chain until a fix
  # uses it.
  if {[string match spare_* $name]} {
    continue
  }
  if {![dict exists $clocks $name]} {
    error "scan flop $name has no clock"
  }
  dict lappend flops [dict get $clocks $name] $inst
}
if {[dict size $flops] != 1} {
  error "scan chains must stay within one clock, found [dict keys $flops]"
}
set flops [lindex [dict values $flops] 0]
set length [expr {int(ceil(double([llength $flops]) / $chain_count))}]
if {$length > $::env(SCAN_MAX_LENGTH)} {
  error "[llength $flops] scan flops in $chain_count chains exceed $::env(SCAN_MAX_LENGTH) a chain"
}

# ORDER
# The flops are cut into wedges of equal count around the scan pins, one a
# chain. Each chain runs out along one half of its wedge and back along the
# other, in 5.4 um steps of distance, so that its first and last flops sit
# next to the pins. The last flop launches scan_out in the functional mode
# too, so a chain that ended far from the pins would miss the port budget.
proc pin_centre {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc serpentine {keyed band outward} {
  set rows {}
  foreach item $keyed {
    lassign $item angle radius inst
    dict lappend rows [expr {int($radius / $band)}] [list $angle $inst]
  }
  set order {}
  foreach row [lsort -integer [dict keys $rows]] {
    set sweep [lsort -real -index 0 [dict get $rows $row]]
    if {$row % 2} {
      set sweep [lreverse $sweep]
    }
    lappend order {*}[lmap item $sweep { lindex $item 1 }]
  }
  return [expr {$outward ? $order : [lreverse $order]}]
}

set pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend pins [pin_centre $block "scan_in\[$chain\]"] [pin_centre $block "scan_out\[$chain\]"]
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / [llength $pins]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins]}]
set keyed {}
foreach inst $flops {
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $centre_x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $centre_y}]
  lappend keyed [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $inst]
}
set keyed [lsort -real -index 0 $keyed]
# A hop between flops of two clock gates crosses branches of the tree, and
# each such hop took a hold buffer or two at the fast corner. So a chain
# takes the flops of one gate in a row, the gates in the order of their
# median place on the serpentine, and only its two end flops keep their
# places beside the pins.
proc gate_groups {order} {
  set groups {}
  set index 0
  foreach inst [lrange $order 1 end-1] {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      error "scan flop [$inst getName] has no clock net"
    }
    dict lappend groups [$clock getName] [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {clock members} $groups {
    lappend keyed [list [lindex $members [expr {[llength $members] / 2}] 0] $members]
  }
  set grouped [list [lindex $order 0]]
  foreach item [lsort -integer -index 0 $keyed] {
    lappend grouped {*}[lmap member [lindex $item 1] { lindex $member 1 }]
  }
  if {[llength $order] > 1} {
    lappend grouped [lindex $order end]
  }
  return $grouped
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wedge [lrange $keyed [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $wedge] / 2}]
  lappend chains [gate_groups [concat [serpentine [lrange $wedge 0 [expr {$half - 1}]] $band 1] \
                                      [serpentine [lrange $wedge $half end] $band 0]]]
}

# STITCH
# SDFH has only QN, so each chain inverts at every stage. The port buffers
# that global placement added stay: a chain starts behind the scan_in
# buffer and ends in front of the scan_out buffer, where the RTL's tie was.
proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc chain_head {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$port getName]_net"]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}
proc chain_tail {block port net} {
  set load NULL
  set tied [$port getNet]
  set driver [driver_of $tied]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set load [[$driver getInst] findITerm A]
    set tied [$load getNet]
    set driver [driver_of $tied]
  }
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "[$port getName] is not tied low in front of its port buffer"
  }
  odb::dbInst_destroy [$driver getInst]
  if {$load eq "NULL"} {
    # Port buffering skipped the tied pin, so the chain's output buffer is
    # added here, beside the pin, as the other outputs have one.
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} [$port getName]]_buffer"]
    lassign [pin_centre $block [$port getName]] x y
    set core [$block getCoreArea]
    set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tied
    return
  } else {
    $load disconnect
    $load connect $net
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
}

set chain 0
foreach order $chains {
  set previous [chain_head $block [$block findBTerm "scan_in\[$chain\]"]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  chain_tail $block [$block findBTerm "scan_out\[$chain\]"] $previous
  set gates [llength [lsort -unique [lmap inst $order { [[$inst findITerm CLK] getNet] getName }]]]
  puts "Scan chain $chain: [llength $order] flops under $gates clock nets"
  incr chain
}

# SUPPLIES
# The port buffers that global placement added join the supply nets.
global_connect
