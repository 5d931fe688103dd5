# A gate at the far end of a long strip wire fails the rule while that wire
# is etched on a layer below the one that joins its driver (run grid_eco2:
# 266 of 305 failing pins, median net 949 um, on Metal3 to Metal5 before a
# Metal4 or TopMetal1 hop at the driver), and a net that a port drives has no
# drain at all. A diode goes beside each cell or SRAM input of a net over
# long_net_um of half-perimeter, and of a net from an input port over
# port_net_um, so that the gate's own local wiring joins a drain first.
# Inputs that had a diode of their net within 20 um before the pass are
# skipped.
# Run again after repair, with only_new set, it covers the cells that repair
# added and the nets that have no diode yet, since legalisation moves many
# earlier diodes further than 20 um from their gates.
set ::long_net_um 300
set ::port_net_um 100

proc net_half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

proc add_long_net_diodes {{only_new 0}} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set near [dbu 20.0]
  set added 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # nets that a partition drives have their diodes at its edge
    set from_port 0
    set from_partition 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set from_port 1
      }
    }
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] && [$master getName] eq "rcmc_partition"} {
        set from_partition 1
      } elseif {[$master getName] eq "sg13g2_antennanp"} {
        lappend diodes [$inst getLocation]
      } elseif {[$iterm isInputSignal] && [$master getName] ne "rcmc_partition"} {
        lappend loads $iterm
      }
    }
    if {$from_partition || ![llength $loads]} {
      continue
    }
    set length [net_half_perimeter $net]
    if {$length <= $::long_net_um && !($from_port && $length > $::port_net_um)} {
      continue
    }
    incr nets
    foreach load $loads {
      if {$only_new && [llength $diodes] && [dict exists $::cells_with_diodes [[$load getInst] getName]]} {
        continue
      }
      # beside a cell, or at an SRAM's pin
      lassign [$load getAvgXY] found x y
      if {![[[$load getInst] getMaster] isBlock] || !$found} {
        lassign [[$load getInst] getLocation] x y
      }
      set covered 0
      foreach place $diodes {
        lassign $place dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $near} {
          set covered 1
          break
        }
      }
      if {$covered} {
        continue
      }
      set inst [odb::dbInst_create $block $diode "long_net_diode_[incr ::long_net_diode_count]"]
      [$inst findITerm A] connect $net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr added
    }
  }
  utl::info FLW 939 "$added diodes beside the inputs of $nets long or port-driven nets"
  set ::cells_with_diodes [dict create]
  foreach inst [$block getInsts] {
    dict set ::cells_with_diodes [$inst getName] 1
  }
  return $added
}

# diode names go on from the highest already in the database
if {![info exists ::long_net_diode_count]} {
  set ::long_net_diode_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^long_net_diode_([0-9]+)$} [$inst getName] -> index] && $index > $::long_net_diode_count} {
      set ::long_net_diode_count $index
    }
  }
}
