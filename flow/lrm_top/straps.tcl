# Supply straps of the top grid, shared by the grid and the pin placement:
# layer {width spacing pitch offset}, offsets from the core origin. Each layer
# alternates VSS and VDD every half pitch, VSS at the offset.
array set ::straps {
  M5 {0.12 0.072 5.4 0.300}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 4.856 10.8 1.35}
  M8 {1.6 1.1 5.4 1.35}
  M9 {1.6 1.1 5.4 1.35}
}

# PARTITION FEED STRAPS
# The drop analysis draws a partition's current from the middle of each of
# its M6 supply pins, so an M7 strap of each net is added beside every
# partition's centre line where the regular straps leave it more than 0.5 um
# away. Returns {net x} pairs, x in microns at the strap's centre.
proc partition_straps {} {
  set block [ord::get_db_block]
  lassign $::straps(M7) width spacing pitch offset
  set origin [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + $offset}]
  set gap [expr {$width + 0.156}]
  set added {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {lrm_bank lrm_hub}} {
      continue
    }
    set box [$inst getBBox]
    set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach net {VSS VDD} first {0.0 0.5} steps {{0.5 -0.5 1.5 -1.5 2.5 -2.5} {-0.5 0.5 -1.5 1.5 -2.5 2.5}} {
      set regular [expr {$origin + $first * $pitch + round(($centre - $origin - $first * $pitch) / $pitch) * $pitch}]
      set near [expr {abs($regular - $centre) <= 0.5}]
      foreach strap $added {
        lassign $strap other x
        if {$other eq $net && abs($x - $centre) <= 1.5 * $gap} {
          set near 1
        }
      }
      if {$near} {
        continue
      }
      set nearest [expr {$origin + round(($centre - $origin) / ($pitch / 2)) * $pitch / 2}]
      set taken [list [expr {$nearest - $pitch / 2}] $nearest [expr {$nearest + $pitch / 2}]]
      foreach strap $added {
        lappend taken [lindex $strap 1]
      }
      foreach step $steps {
        set x [expr {round(($centre + $step * $gap) * 1000) / 1000.0}]
        set clear 1
        foreach other $taken {
          if {abs($other - $x) < $gap - 1e-6} {
            set clear 0
          }
        }
        if {$clear} {
          lappend added [list $net $x]
          break
        }
      }
    }
  }
  return [lsort -unique $added]
}
