# BRANCH BALANCE
# The tree builder balances the clock gates' inputs with chains of delay
# buffers, but not the trees below the gates. The gates of the return input
# registers, on the free-running clock, came out 50 ps after the mean
# arrival, so those port registers lost 50 ps of their input budget and
# their hold buffers cost setup. Each branch is taken back to the mean: a
# late branch loses delay buffers from its own chain, and an early one gets
# buffers ahead of its gate, or ahead of its registers where it has none.
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
estimate_parasitics -placement

# Stage delays at SS: the tree's own delay buffer (BUFx12f, fanout one) and
# the added BUFx4.
set delay_stage 14.6e-12
set stage_cell BUFx4_ASAP7_75t_L
set added_stage 22e-12
set tolerance 12e-12

# The free-running branches are balanced to 20 ps after the mean. The nets
# behind the root gate come out longer in the detailed route than in this
# estimate, while the free-running branch is a chain of delay buffers on
# short nets. In run hub_gather_e the registers behind the root gate were
# clocked at 465.6 ps here and at 524.6 to 531.8 ps routed, the free-running
# ones at 460.6 to 470.4 ps here and 475.6 to 481.6 ps routed, so the return
# input registers missed hold by 43.2 ps at SS and the port-register skew.
# Since global routing sees the band's wires at their routed capacitance,
# its repair covers part of that growth: at 40 ps (hub_accept_b, so_hub7)
# the ungated free-running registers ended 37 ps after the routed mean and
# one of them 56 ps, over the port-register skew limit, and the return input
# registers took up to five hold buffers that cost their input paths 26 ps.
# At 20 ps global routing read -5.8 ps on one return input, +5.6 ps of hold
# at FF and 7 balance buffers instead of 14 (run hub_accept_c).
set free_offset 20e-12

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sinks_of {net} {
  return [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
}

# The first clock gate above a register, or the clock port.
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return clk
    }
    set parent [$driver getInst]
    if {[string match ICG* [[$parent getMaster] getName]]} {
      return [$parent getName]
    }
    set net [[$parent findITerm A] getNet]
  }
  return clk
}

# The tree's delay buffers between a branch's clock pin and the clock port
# or the gate above it.
proc delay_buffers_above {pin} {
  set found {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set parent [$driver getInst]
    if {[string match ICG* [[$parent getMaster] getName]]} {
      break
    }
    if {[string match delaybuf* [$parent getName]]} {
      lappend found [$parent getName]
    }
    set net [[$parent findITerm A] getNet]
  }
  return $found
}

proc branch_means {block} {
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  set first {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set branch [branch_of $inst]
    dict lappend times $branch [dict get $corners slow]
    if {![dict exists $first $branch]} {
      dict set first $branch [$inst findITerm CLK]
    }
  }
  set result {}
  dict for {branch values} $times {
    dict set result $branch [list [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}] \
                               [llength $values] [dict get $first $branch]]
  }
  return [list [dict get $means slow] $result]
}

# A branch is free-running when no root gate stands above its clock pin.
# The registers right below the root gate are a branch of their own.
proc free_running {block branch} {
  if {$branch eq "clk"} {
    return 1
  }
  if {$branch eq "u_root_gate.u_icg"} {
    return 0
  }
  set net [[[$block findInst $branch] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set parent [$driver getInst]
    if {[$parent getName] eq "u_root_gate.u_icg"} {
      return 0
    }
    set input [expr {[string match ICG* [[$parent getMaster] getName]] ? "CLK" : "A"}]
    set net [[$parent findITerm $input] getNet]
  }
  return 1
}

proc report_branches {title mean branches} {
  puts [format "%s: mean %.1f ps at slow" $title [expr {$mean * 1e12}]]
  dict for {branch entry} $branches {
    lassign $entry arrival count
    puts [format "  %-24s %5d registers %6.1f ps" $branch $count [expr {$arrival * 1e12}]]
  }
}

lassign [branch_means $block] mean branches
report_branches "Clock branches before balance" $mean $branches
set added 0
set removed {}

# A delay chain can serve several branches, so a chain is shortened only by
# what the least late of the branches below it can give up, shared stretches
# first. Lateness counts from each branch's own target. Counted from the mean,
# a free-running branch lost whole stages that the BUFx4 stages below then
# gave back only to 22 ps: the return gates' branches, 25 to 39 ps after the
# mean, ended 5 to 11 ps after it, 15 ps short of their target, and at
# global routing they stood 39 ps ahead of the mean at SS (run
# hub_return_inputs_a).
set wanted {}
set users {}
dict for {branch entry} $branches {
  lassign $entry arrival count clock_pin
  set pin [expr {$branch eq "clk" ? $clock_pin : [[$block findInst $branch] findITerm CLK]}]
  set target [expr {[free_running $block $branch] ? $mean + $free_offset : $mean}]
  dict set wanted $branch [expr {max(0, int(round(($arrival - $target - $tolerance) / $delay_stage + 0.5)))}]
  foreach buffer [delay_buffers_above $pin] {
    dict lappend users $buffer $branch
  }
}
set stretches {}
dict for {buffer below} $users {
  dict lappend stretches [lsort $below] $buffer
}
foreach below [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict keys $stretches]] {
  set give [llength [dict get $stretches $below]]
  foreach branch $below {
    set give [expr {min($give, [dict get $wanted $branch])}]
  }
  if {$give <= 0} {
    continue
  }
  lappend removed {*}[lrange [dict get $stretches $below] 0 [expr {$give - 1}]]
  foreach branch $below {
    dict incr wanted $branch [expr {-$give}]
  }
}
# remove_buffers with no names would strip every buffer of the design.
if {[llength $removed]} {
  remove_buffers {*}$removed
  estimate_parasitics -placement
}

# The stages added below are counted from the arrivals after the removal,
# because a chain above the root gate also serves the free-running gates.
lassign [branch_means $block] mean branches
set targets {}
dict for {branch entry} $branches {
  dict set targets $branch [expr {[free_running $block $branch] ? $mean + $free_offset : $mean}]
}
dict for {branch entry} $branches {
  lassign $entry arrival count clock_pin
  set early [expr {[dict get $targets $branch] - $arrival}]
  if {$early <= $tolerance || $branch eq "clk"} {
    continue
  }
  set gate [$block findInst $branch]
  lassign [$gate getLocation] x y
  set stages [expr {int(round($early / $added_stage))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $stage_cell -load_pins [list "[$gate getName]/CLK"] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name "clkbuf_balance_${added}" -net_name "clknet_balance_${added}"
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    incr added
  }
}

# FREE-RUNNING REGISTERS
# The registers on the free-running clock without a gate of their own have
# no gate to delay. An early group gets its stages between its leaf net and
# its clock pins instead, one chain for each leaf net.
set free_early [expr {[dict exists $branches clk] ? $mean + $free_offset - [lindex [dict get $branches clk] 0] : 0}]
set free_added 0
if {$free_early > $tolerance} {
  set stages [expr {int(round($free_early / $added_stage))}]
  set master [[ord::get_db] findMaster $stage_cell]
  # The last stage drives registers spread over the band (the local resets
  # stand among their loads). On a BUFx4, 10 of them over 94 um of wire had
  # up to 74.6 ps of clock slew at TT in so_hub6b.
  set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set groups {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    # Spare flops have their clock pin on a low tie, outside every branch.
    if {$clock eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]] || [branch_of $inst] ne "clk"} {
      continue
    }
    dict lappend groups [[$clock getNet] getName] $clock
  }
  dict for {name loads} $groups {
    set source [[lindex $loads 0] getNet]
    lassign [[lindex $loads 0] getAvgXY] found x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set cell [expr {$stage == $stages - 1 ? $leaf_master : $master}]
      set buffer [odb::dbInst_create $block $cell "clkbuf_balance_${added}"]
      set leaf [odb::dbNet_create $block "clknet_balance_${added}"]
      $leaf setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $leaf
      }
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $leaf
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set loads [list [$buffer findITerm A]]
      incr added
      incr free_added
    }
  }
}
puts "Clock balance: [llength $removed] delay buffers removed, $added buffers added, $free_added of them on the free-running registers"

# DISTANT CLOCK PINS
# The tree builder puts a register that stands beside its port on a leaf
# with registers far away: the lane 1 valid register at the east end hung
# 87 um from its leaf buffer and had 67 ps of clock slew at TT, and
# rec_take[1], 67 um away, was the latest port register. Registers more than
# 30 um from their leaf buffer get a copy of that buffer beside them, fed from
# the same net, one copy for each group within 20 um along the band.
set far_limit [expr {30 * [$block getDbUnitsPerMicron]}]
set group_span [expr {20 * [$block getDbUnitsPerMicron]}]
set copies 0
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far [list $x $y $iterm]
    }
  }
  set groups {}
  foreach sink [lsort -integer -index 0 $far] {
    if {[llength $groups] && [lindex $sink 0] - [lindex $groups end 0 0] <= $group_span} {
      lset groups end [concat [lindex $groups end] [list $sink]]
    } else {
      lappend groups [list $sink]
    }
  }
  set source [[[$driver getInst] findITerm A] getNet]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 0]}]
      set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    set copy [odb::dbInst_create $block [[$driver getInst] getMaster] "clkbuf_near_${copies}"]
    set leaf [odb::dbNet_create $block "clknet_near_${copies}"]
    $leaf setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $leaf
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $leaf
      incr moved
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "Distant clock pins: $moved registers on $copies copies of their leaf buffers"
detailed_placement
global_connect
estimate_parasitics -placement
lassign [branch_means $block] mean branches
report_branches "Clock branches after balance" $mean $branches

source flow/common/cts_post.tcl
