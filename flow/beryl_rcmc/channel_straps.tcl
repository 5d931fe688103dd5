# TopMetal1 supply straps down the channels between partitions.
#
# Over the row of partitions, each rail's TopMetal2 straps meet only the
# partitions' own TopMetal1 pins, which the top's grid cannot count as its
# wiring, so those straps reach the strip's grid only where a TopMetal1 strap
# of the same rail runs down a channel. pdngen's evenly spaced straps put
# none of VSS there, and check_power_grid found every VSS strap over the
# partitions unconnected (PSM-0069). channel_straps adds, in each channel and
# for each rail that has none there, a 5 um TopMetal1 strap from the lowest
# TopMetal2 strap of that rail to the first one in the strip, with a
# TopMetal1-TopMetal2 via at every crossing of its rail. It is called after
# the grid is built, and once on a routed database by flow/beryl_rcmc/eco_grid.tcl.

proc channel_straps_tm1_shapes {block x0 x1 y0 y1} {
  # every special TopMetal1 shape that overlaps the window: {net xmin ymin xmax ymax}.
  # Routed signal wires are not read here (OpenDB's Tcl has no wire shape
  # iterator); no signal pin lies in a channel below the strip, and sign-off's
  # routing check finds any short
  set tech [[ord::get_db] getTech]
  set found {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend found [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $found
}

# TopMetal1-TopMetal2 via arrays of the rail's own: {xmin ymin xmax ymax}
proc channel_straps_rail_vias {net tm2} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq "" || [$via getTopLayer] ne $tm2} {
        continue
      }
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

proc channel_straps {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set tm1 [$tech findLayer TopMetal1]
  set tm2 [$tech findLayer TopMetal2]
  set width [ord::microns_to_dbu 5.0]
  # TopMetal1 minimum spacing
  set spacing [ord::microns_to_dbu 1.64]

  # the TopMetal1-TopMetal2 via that pdngen made for a 5 um strap under a 10 um one
  set via ""
  foreach candidate [$block getVias] {
    if {[string match via6_7_5000_10000_* [$candidate getName]]} {
      set via $candidate
      break
    }
  }
  if {$via eq ""} {
    error "channel_straps: no TopMetal1-TopMetal2 via of pdngen's in the database"
  }
  # the array's half width, from one that pdngen placed, and TopVia2's spacing
  set via_half_width ""
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {$via_half_width eq "" && [$box isVia] && [$box getBlockVia] eq $via} {
          set via_half_width [expr {([$box xMax] - [$box xMin]) / 2}]
        }
      }
    }
  }
  if {$via_half_width eq ""} {
    error "channel_straps: pdngen placed no [$via getName]"
  }
  set via_spacing [ord::microns_to_dbu 1.06]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rcmc_partition"} {
      lappend partitions $inst
    }
  }
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  set added 0
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set row_top [[$west getBBox] yMax]
    foreach name {VSS VDD} {
      set net [$block findNet $name]
      # this rail's TopMetal2 straps, bottom to top
      set straps {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $tm2 && [$box xMin] < $x0 && [$box xMax] > $x1} {
            lappend straps [list [$box yMin] [$box yMax]]
          }
        }
      }
      set straps [lsort -integer -index 0 $straps]
      set first_above ""
      foreach strap $straps {
        if {[lindex $strap 0] > $row_top} {
          set first_above $strap
          break
        }
      }
      if {$first_above eq "" || ![llength $straps]} {
        error "channel_straps: $name has no TopMetal2 strap across the channel at [ord::dbu_to_microns $x0] um"
      }
      set y0 [lindex $straps 0 0]
      set y1 [lindex $first_above 1]

      # a strap of this rail already down the channel
      set shapes [channel_straps_tm1_shapes $block $x0 $x1 $y0 $y1]
      set present 0
      foreach shape $shapes {
        lassign $shape owner sx0 sy0 sx1 sy1
        if {$owner eq $name && $sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= [lindex $straps 0 1] && $sy1 >= $row_top} {
          set present 1
        }
      }
      if {$present} {
        continue
      }

      # the first free 5 um slot from the west side of the channel
      set slot ""
      for {set x [expr {$x0 + $spacing}]} {$x + $width + $spacing <= $x1} {incr x [ord::microns_to_dbu 0.01]} {
        set free 1
        foreach shape $shapes {
          lassign $shape owner sx0 sy0 sx1 sy1
          if {$owner eq $name} {
            continue
          }
          if {$sx1 + $spacing > $x && $sx0 - $spacing < $x + $width} {
            set free 0
            break
          }
        }
        if {$free} {
          set slot $x
          break
        }
      }
      if {$slot eq ""} {
        error "channel_straps: no free slot for a $name strap in the channel at [ord::dbu_to_microns $x0] um"
      }
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $tm1 $slot $y0 [expr {$slot + $width}] $y1 STRIPE
      set center [expr {$slot + $width / 2}]
      set rail_vias [channel_straps_rail_vias $net $tm2]
      set vias 0
      set joined 0
      foreach strap $straps {
        lassign $strap sy0 sy1
        if {$sy0 < $y0 || $sy1 > $y1} {
          continue
        }
        # An array of the rail's own within TopVia2's 1.06 um spacing of this
        # one: where it stands on TopMetal1 that overlaps the new strap, the
        # two are one metal and this crossing needs no array of its own (run
        # grid_eco2's drc found them 0.86 um apart east of u_part0); an array
        # on metal apart from the strap is a fault of the floorplan
        set cy [expr {($sy0 + $sy1) / 2}]
        set ax0 [expr {$center - $via_half_width}]
        set ax1 [expr {$center + $via_half_width}]
        set near ""
        foreach box $rail_vias {
          lassign $box bx0 by0 bx1 by1
          if {$by1 <= $sy0 || $by0 >= $sy1} {
            continue
          }
          if {$bx0 < $ax1 + $via_spacing && $bx1 > $ax0 - $via_spacing} {
            set near $box
            break
          }
        }
        if {$near ne ""} {
          lassign $near bx0 by0 bx1 by1
          if {$bx1 > $slot && $bx0 < $slot + $width} {
            incr joined
            continue
          }
          error [format "channel_straps: the %s strap at %.2f um would put its via %.2f um from another of its rail" \
            $name [ord::dbu_to_microns $slot] [ord::dbu_to_microns [expr {max($bx0 - $ax1, $ax0 - $bx1)}]]]
        }
        odb::dbSBox_create $swire $via $center $cy STRIPE
        incr vias
      }
      if {$vias + $joined == 0} {
        error "channel_straps: the $name strap at [ord::dbu_to_microns $slot] um meets no TopMetal2 strap of its rail"
      }
      incr added
      utl::info FLW 940 [format "%s strap down the channel at %.2f um, %.2f to %.2f um, %d vias, %d crossings through a strap of its rail" $name \
        [ord::dbu_to_microns $slot] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1] $vias $joined]
    }
  }
  return $added
}
