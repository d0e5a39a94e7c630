source $::env(PLAN_DIR)/partitions.tcl
set block [ord::get_db_block]
lassign $::plan_die die_x0 die_y0 die_x1 die_y1

# PARTITIONS
# Banks at the corners facing the band (south row mirrored), hub at the east
# end of the band, at the places the plan derived.
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {lrm_bank lrm_hub}} {
    continue
  }
  set name [$inst getName]
  if {![info exists ::plan_macro($name)]} {
    error "partition $name ($master) has no place in the plan"
  }
  lassign $::plan_macro($name) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 5} {
  error "found $placed partitions, expected u_bank0 to u_bank3 and u_hub"
}

# PARTITION PINS ON THE TOP'S TRACKS
# A partition's pins lie on its own tracks, which meet the top's only where
# its origin is a whole pitch of each pin layer from the top's. The hub at
# the plan's place sat half an M6 pitch off, and the detailed router found
# its 309 west M6 pins off the grid. Each partition moves up and right by
# the least step that puts every signal pin on a track.
proc pin_residues {inst axis} {
  set block [ord::get_db_block]
  set residues {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      if {($axis eq "x") != $vertical} {
        continue
      }
      set grid [$block findTrackGrid $layer]
      lassign [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
      set box [$iterm getBBox]
      set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      dict set residues [$layer getName] $step [expr {($centre - $origin) % $step}]
    }
  }
  return $residues
}
proc track_shift {residues} {
  for {set shift 0} {$shift < 1000} {incr shift} {
    set aligned 1
    dict for {layer pitches} $residues {
      dict for {step residue} $pitches {
        if {($residue + $shift) % $step != 0} {
          set aligned 0
        }
      }
    }
    if {$aligned} {
      return $shift
    }
  }
  error "no shift under 1 um puts the pins on their tracks: $residues"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {lrm_bank lrm_hub}} {
    continue
  }
  set dx [track_shift [pin_residues $inst x]]
  set dy [track_shift [pin_residues $inst y]]
  if {$dx || $dy} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
    puts "Partition [$inst getName] moved by ([ord::dbu_to_microns $dx], [ord::dbu_to_microns $dy]) um onto the pin tracks"
  }
}

# TRACKS OF THE PIN LAYERS
# Offsets and pitches as the platform's make_tracks gives them. Hooks run
# inside a procedure, so the tables the procedures read are global.
array set ::track_offset {M4 0.012 M6 0.016 M7 0.016}
array set ::track_pitch {M4 0.048 M6 0.064 M7 0.064}
array set ::pin_width {M4 0.024 M6 0.032 M7 0.032}
set ::pin_depth 0.256

proc on_track {layer value} {
  set offset $::track_offset($layer)
  set pitch $::track_pitch($layer)
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# A wire over a partition has only M7 and can't step aside, so an M7 pin
# keeps a global-route cell clear of the M7 straps on either side. The
# grid's offset is the strap's centre.
source flow/lrm_top/straps.tcl
set ::strap_clearance 0.6
set ::feed_straps [partition_straps]
proc under_strap {layer value} {
  if {$layer ne "M7"} {
    return 0
  }
  lassign $::straps(M7) width spacing pitch offset
  set origin [expr {[ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]] + $offset}]
  set half [expr {$pitch / 2}]
  set phase [expr {fmod($value - $origin, $half)}]
  if {$phase < 0} {
    set phase [expr {$phase + $half}]
  }
  set reach [expr {$width / 2 + $::strap_clearance}]
  if {$phase < $reach || $phase > $half - $reach} {
    return 1
  }
  foreach strap $::feed_straps {
    if {abs([lindex $strap 1] - $value) < $reach} {
      return 1
    }
  }
  return 0
}

# The nearest free track at or after value, searching away from straps.
proc free_track {layer value} {
  set position [on_track $layer $value]
  set step $::track_pitch($layer)
  for {set tries 0} {$tries < 200} {incr tries} {
    foreach candidate [list [expr {$position + $tries * $step}] [expr {$position - $tries * $step}]] {
      if {![under_strap $layer $candidate] && ![dict exists $::taken $layer,[format %.3f $candidate]]} {
        dict set ::taken $layer,[format %.3f $candidate] 1
        return $candidate
      }
    }
  }
  error "no free $layer track near $value"
}
set ::taken {}

proc bits_of {patterns} {
  set bits {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "no top port matches $pattern"
    }
    lappend bits {*}[lsort -dictionary $found]
  }
  return $bits
}

# Pins are FIXED: the io placement step runs place_pins on every pin that
# is only PLACED, because ORFS drops FOOTPRINT_TCL from the environment of
# the placement stages.
proc put_pin {name layer side position} {
  lassign $::plan_die x0 y0 x1 y1
  set width $::pin_width($layer)
  set depth $::pin_depth
  switch $side {
    west  { set location [list [expr {$x0 + $depth / 2}] $position]; set size [list $depth $width] }
    east  { set location [list [expr {$x1 - $depth / 2}] $position]; set size [list $depth $width] }
    south { set location [list $position [expr {$y0 + $depth / 2}]]; set size [list $width $depth] }
    north { set location [list $position [expr {$y1 - $depth / 2}]]; set size [list $width $depth] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# Even spread over a span of an edge, on whole tracks.
proc spread_pins {bits layer side low high} {
  set count [llength $bits]
  set pitch $::track_pitch($layer)
  set step [expr {max($pitch, floor(($high - $low) / $count / $pitch) * $pitch)}]
  set position [expr {($low + $high - $step * ($count - 1)) / 2}]
  foreach bit $bits {
    put_pin $bit $layer $side [free_track $layer $position]
    set position [expr {$position + $step}]
  }
}

# Each port straight across from the hub pin that it feeds, on that pin's
# layer for the east edge and on M7 for the north edge.
proc facing_pins {bits side} {
  set hub [[ord::get_db_block] findInst u_hub]
  foreach bit $bits {
    set net [[[ord::get_db_block] findBTerm $bit] getNet]
    set target ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $hub} {
        set target $iterm
      }
    }
    if {$target eq ""} {
      error "$bit does not reach the hub directly"
    }
    set box [$target getBBox]
    set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
    if {$side eq "north"} {
      set layer M7
      set position [free_track M7 [expr {([$box xMin] + [$box xMax]) / 2000.0}]]
    } else {
      set layer [[$shape getTechLayer] getName]
      set position [free_track $layer [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    put_pin $bit $layer $side $position
  }
}

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
            [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# WEST: ADMIT, CLOCK, RESET, TEST
# Between the bank rows, so that the wires enter the band and its channels
# without crossing a bank.
lassign [macro_box u_bank2] - - - west_low
lassign [macro_box u_bank0] - west_high - -
set west_bits [bits_of {adm_valid adm_mask* adm_meta* adm_ready adm_tag* clk rst_n test_mode scan_en scan_in* scan_out*}]
spread_pins [lreverse $west_bits] M4 west [expr {$west_low + 1.0}] [expr {$west_high - 1.0}]

# SOUTH: AHB, hclk, hresetn
# On M7 over bank 2, below the top region that holds the registers.
lassign $::plan_top_region region_x0 - region_x1 -
spread_pins [bits_of {hclk hresetn ahb_*}] M7 south [expr {$region_x0 + 15.0}] [expr {$region_x1 - 15.0}]

# NORTH: RETURNS
facing_pins [bits_of {ret_*}] north

# EAST: RELEASE
facing_pins [bits_of {rel_*}] east

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
