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

# diodes beside the inputs of long and port-driven nets
source [file join [file dirname [info script]] long_net_diodes.tcl]
add_long_net_diodes
global_connect
detailed_placement
check_placement
