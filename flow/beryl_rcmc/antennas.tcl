source [file join [file dirname [info script]] .. lib.tcl]
source [file join [file dirname [info script]] layers.tcl]

# The partitions' abstracts carry no antenna figures, so the checker sees
# neither the gates behind their inputs nor the drivers of their outputs, and
# a long strip wire can break the rule in the GDS while check_antennas passes.
# A diode goes beside each partition input and beside each gate that a
# partition output drives. The clock pin is left out, because a tree buffer
# stands beside it and a diode would add a ninth load to that buffer.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach partition [instances_of rcmc_partition] {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    # an input's diode goes in the first row above the partition's keep-out
    set places {}
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend places [list [$box xMin] [expr {[$box yMax] + [dbu 3.78]}]]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend places [[$load getInst] getLocation]
        }
      }
    }
    foreach place $places {
      set inst [odb::dbInst_create $block $diode "partition_diode_$count"]
      [$inst findITerm A] connect $net
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      incr count
    }
  }
}
utl::info FLW 930 "$count diodes at the partitions' edges"

# A gate at the far end of a long strip wire fails the rule while that wire
# is etched on a layer below the one that joins its driver (run grid_eco2:
# 266 of 305 failing pins, median net 949 um, on Metal3 to Metal5 before a
# Metal4 or TopMetal1 hop at the driver), and a net that a port drives has no
# drain at all. A diode goes beside each cell input of a net over
# ::long_net_um of half-perimeter, and of a net from an input port over
# ::port_net_um, so that the gate's own local wiring joins a drain first.
set ::long_net_um 300
set ::port_net_um 100
proc net_half_perimeter {net} {
  set x0 ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$x0 eq ""} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x0 eq ""} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {$x0 eq ""} {
    return 0.0
  }
  return [microns [expr {$x1 - $x0 + $y1 - $y0}]]
}

set long_count 0
set long_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  # nets that a partition drives have their diodes already
  set from_port 0
  set from_partition 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set from_port 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set from_partition 1
    }
  }
  if {$from_partition} {
    continue
  }
  set length [net_half_perimeter $net]
  if {$length <= $::long_net_um && !($from_port && $length > $::port_net_um)} {
    continue
  }
  incr long_nets
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
      continue
    }
    set inst [odb::dbInst_create $block $diode "long_net_diode_$long_count"]
    [$inst findITerm A] connect $net
    $inst setLocation {*}[[$load getInst] getLocation]
    $inst setPlacementStatus PLACED
    incr long_count
  }
}
utl::info FLW 939 "$long_count diodes beside the cell inputs of $long_nets long or port-driven nets"
global_connect
detailed_placement
check_placement
