# The top's own scan chains by location, after global placement. Chains 0 to
# 19 belong to the partitions and pass straight through; each chain listed in
# SCAN_TOP_CHAINS stays within its clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
  if {[string match spare_* $name]} {
    continue
  }
  if {![dict exists $clocks $name]} {
    error "scan flop $name has no clock"
  }
  dict lappend flops [dict get $clocks $name] $inst
}

# ORDER
# Vertical stripes of equal count, one a chain. Each chain climbs the west
# half of its stripe and comes down the east half in 5.4 um bands.
proc by_x {a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }
proc serpentine {insts band rising} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set order [expr {$row % 2 == $rising ? $x : -$x}]
    lappend keyed [list [expr {$rising ? $row : -$row}] $order $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set chains {}
foreach {clock ports} $::env(SCAN_TOP_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "no scan flops on clock $clock"
  }
  set members [lsort -command by_x [dict get $flops $clock]]
  dict unset flops $clock
  set length [expr {int(ceil(double([llength $members]) / [llength $ports]))}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    error "[llength $members] scan flops on $clock in [llength $ports] chains exceed $::env(SCAN_MAX_LENGTH) a chain"
  }
  set number 0
  foreach port $ports {
    set stripe [lrange $members [expr {$number * $length}] [expr {($number + 1) * $length - 1}]]
    set half [expr {[llength $stripe] / 2}]
    lappend chains $port [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
                                 [serpentine [lrange $stripe $half end] $band 0]]
    incr number
  }
}
if {[dict size $flops] != 0} {
  error "scan flops on clocks without a chain: [dict keys $flops]"
}

# STITCH
# SDFH has only QN, so each chain inverts at every stage. A chain starts
# behind the scan_in port buffer and ends in front of the scan_out port
# buffer, where the RTL's tie was.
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
# The port buffering step found no load on a scan port that the RTL leaves
# open, so such a port gets its buffer here, at the pin.
proc port_buffer {block port input} {
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_port_$name]
  set inner [odb::dbNet_create $block "scan_port_${name}_net"]
  set outer [$port getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $block "[$port getName]_net"]
    $port connect $outer
  }
  if {$input} {
    foreach load [$outer getITerms] {
      $load disconnect
      $load connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  }
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $inner]
}

proc chain_head {block port} {
  set net [$port getNet]
  set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return [lindex [port_buffer $block $port 1] 1]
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
  set tie [$driver getInst]
  set tie_loads [expr {[llength [$tied getITerms]] + [llength [$tied getBTerms]] - 1}]
  if {$load eq "NULL"} {
    lassign [port_buffer $block $port 0] buffer
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  } else {
    $load disconnect
    $load connect $net
  }
  # Synthesis may share one tie among the scan outputs: it goes with its last load.
  if {$tie_loads <= 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}

foreach {port order} $chains {
  set previous [chain_head $block [$block findBTerm "scan_in\[$port\]"]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  chain_tail $block [$block findBTerm "scan_out\[$port\]"] $previous
  puts "Scan chain $port: [llength $order] flops"
}
