source $::env(FLOW_SETTINGS)
set ::script_dir [file dirname [file normalize [info script]]]
source [file join $::script_dir .. .. flow lib.tcl]
source [file join $::script_dir wires.tcl]
set ::openroad [expr {[info exists ::env(ECO_OPENROAD)] && $::env(ECO_OPENROAD) ne "" ? $::env(ECO_OPENROAD) : "openroad"}]
set ::threads $::env(ECO_THREADS)
set results $::env(ECO_RESULTS)
set new_port $::env(ECO_PORT)
set reference_port $::env(ECO_REFERENCE_PORT)
set neighbour_port $::env(ECO_NEIGHBOUR_PORT)

set ::step_start [clock milliseconds]
set ::step_times {}
proc step_done {name} {
  set now [clock milliseconds]
  set seconds [expr {($now - $::step_start) / 1000.0}]
  lappend ::step_times $name $seconds
  utl::info FLW 1020 [format "%s: %.1f s" $name $seconds]
  set ::step_start $now
}

# both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET}} {
      lappend nets $net
    }
  }
  return $nets
}

# each net's wiring as decoded, to show that held nets keep theirs exactly
proc wire_state {} {
  set state [dict create]
  foreach net [signal_nets] {
    dict set state [$net getName] [decode_wire $net]
  }
  return $state
}

proc total_length {state} {
  set length 0.0
  dict for {name lines} $state {
    set length [expr {$length + [lines_length $lines]}]
  }
  return $length
}

proc places {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

set wires_before [wire_state]
set length_before [total_length $wires_before]
set places_before [places]
step_done "read"

# cone of the new register in the resynthesized netlist
set cone_file $results/tdo_enable_cone.txt
exec env CONE_NETLIST=$::env(ECO_NETLIST) CONE_PORT=$new_port CONE_FILE=$cone_file \
  $::openroad -exit -no_init -threads 1 [file join $::script_dir cone.tcl] > $results/tdo_enable_cone.log 2>@1
set register_line {}
set gates {}
set leaves [dict create]
set file [open $cone_file]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    register {
      set register_line [lrange $line 1 end]
    }
    output_path {
      # the netlist's buffers go, as at the flow's floorplan, and the port gets its own
      foreach cell [lindex $line 1] {
        if {![string match "sg13g2_buf_*" [lindex $cell 1]]} {
          utl::error FLW 1021 "[lindex $cell 0] ([lindex $cell 1]) lies between the new register and $new_port in the netlist"
        }
      }
    }
    gate {
      lappend gates [lrange $line 1 end]
    }
    leaf {
      dict set leaves [lindex $line 1] [lrange $line 2 end]
    }
  }
}
close $file
lassign $register_line register_name netlist_master register_output register_pins
if {[$block findInst $register_name] ne "NULL"} {
  utl::error FLW 1022 "$register_name is in the database already"
}

# jtag_tdo's register, its port buffer and its clock and reset nets
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# Loads as sign-off counts them against the kit's fanout limit of 8: gates
# and ports, without antenna diodes
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# A net at the fanout limit takes no further load. The new register then
# joins the net of the same reset, behind the same buffer tree, that has room
# and whose driver stands nearest the reference register.
proc net_with_room {net near} {
  set limit 8
  if {[loads $net] < $limit} {
    return $net
  }
  set root $net
  while {[set driver [driver_of $root]] ne "" && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    set root [[lindex [lsearch -all -inline -not [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""] 0] getNet]
  }
  set tree [list $root]
  set best ""
  lassign [$near getLocation] near_x near_y
  for {set index 0} {$index < [llength $tree]} {incr index} {
    set candidate [lindex $tree $index]
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree [$output getNet]
          }
        }
      }
    }
    set driver [driver_of $candidate]
    if {[loads $candidate] >= $limit || $driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$best eq "" || $distance < [lindex $best 0] || ($distance == [lindex $best 0] && [$candidate getName] < [[lindex $best 1] getName])} {
      set best [list $distance $candidate]
    }
  }
  if {$best eq ""} {
    utl::error FLW 1049 "every net of [$root getName]'s buffer tree is at the fanout limit"
  }
  set chosen [lindex $best 1]
  utl::warn FLW 1050 "[$net getName] has [loads $net] loads, so the new register joins [$chosen getName] ([loads $chosen] loads) of the same tree under [$root getName]"
  return $chosen
}

set reference_bterm [$block findBTerm $reference_port]
set port_buffer [[driver_of [$reference_bterm getNet]] getInst]
set buffer_input [lindex [lsearch -all -inline -not [lmap iterm [$port_buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""] 0]
set reference_register [[driver_of [$buffer_input getNet]] getInst]
set clock_net [[$reference_register findITerm CLK] getNet]
set reset_net [net_with_room [[$reference_register findITerm RESET_B] getNet] $reference_register]
set clock_driver [[driver_of $clock_net] getInst]
utl::info FLW 1023 "[$reference_register getName] ([[$reference_register getMaster] getName]) drives $reference_port through [$port_buffer getName] ([[$port_buffer getMaster] getName]), clocked by [$clock_driver getName] ([[$clock_driver getMaster] getName]) on [$clock_net getName], reset on [$reset_net getName]"
if {![string match "sg13g2_inv*" [[$clock_driver getMaster] getName]]} {
  utl::error FLW 1024 "[$reference_register getName] is clocked by [$clock_driver getName], not an inverter"
}
if {[loads $clock_net] >= 8} {
  utl::error FLW 1051 "[$clock_net getName] of [$clock_driver getName] has [loads $clock_net] loads already"
}

proc free_net_name {prefix} {
  set index 0
  while {[[ord::get_db_block] findNet ${prefix}$index] ne "NULL"} {
    incr index
  }
  return ${prefix}$index
}

# Netlist nets map to database nets: leaf nets to the outputs of the
# registers of the same names, the netlist's buffers to their inputs, which
# the flow's floorplan step removes as well, and the rest to new nets.
set aliases [dict create]
foreach gate $gates {
  lassign $gate name master pins
  if {[string match "sg13g2_buf_*" $master]} {
    dict set aliases [dict get $pins X] [dict get $pins A]
  }
}
proc resolve {name} {
  while {[dict exists $::aliases $name]} {
    set name [dict get $::aliases $name]
  }
  return $name
}
set net_map [dict create]
proc database_net {name} {
  set name [resolve $name]
  if {[dict exists $::net_map $name]} {
    return [dict get $::net_map $name]
  }
  set block [ord::get_db_block]
  if {[dict exists $::leaves $name]} {
    lassign [dict get $::leaves $name] kind driver pin
    if {$kind ne "register"} {
      utl::error FLW 1025 "leaf net $name of the cone is driven by $kind $driver"
    }
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
      utl::error FLW 1026 "register $driver of the netlist is not in the database"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [free_net_name tdo_enable_net_]]
      $iterm connect $net
    }
  } else {
    set net [odb::dbNet_create $block [free_net_name tdo_enable_net_]]
  }
  dict set ::net_map $name $net
  return $net
}

# new register, the cone's gates and the port buffer
set new_cells {}
set register_master [$reference_register getMaster]
set register [odb::dbInst_create $block $register_master $register_name]
[$register findITerm CLK] connect $clock_net
[$register findITerm RESET_B] connect $reset_net
foreach {pin name} $register_pins {
  [$register findITerm $pin] connect [database_net $name]
}
foreach iterm [$register getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
    utl::error FLW 1047 "pin [[$iterm getMTerm] getName] of the new register is left open"
  }
}
lappend new_cells $register
set gate_index 0
foreach gate [lsort -index 0 $gates] {
  lassign $gate name master pins
  if {[string match "sg13g2_buf_*" $master]} {
    continue
  }
  set gate_index [free_index tdo_enable_ $gate_index]
  set inst [odb::dbInst_create $block [$db findMaster $master] tdo_enable_$gate_index]
  foreach {pin name} $pins {
    [$inst findITerm $pin] connect [database_net $name]
  }
  lappend new_cells $inst
}
# A leaf net that the cone takes over the kit's fanout of 8 gets a buffer
# beside the new cells, which drives the cone's inputs and the old loads
# nearest them, so that the leaf net keeps 8 (state[2] had 8 loads, and
# sign-off read 9 on the first trial on release 1.1's top).
lassign [$reference_register getLocation] near_x near_y
dict for {name net} $net_map {
  if {[string match "tdo_enable_net_*" [$net getName]] || [loads $net] <= 8} {
    continue
  }
  set added {}
  set old {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match "sg13g2_antenna*" [[$inst getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $new_cells $inst] >= 0} {
      lappend added $iterm
    } else {
      lassign [$inst getLocation] x y
      lappend old [list [expr {abs($x - $near_x) + abs($y - $near_y)}] [$inst getName] $iterm]
    }
  }
  set moved [expr {max(0, [loads $net] - 7 - [llength $added])}]
  set old [lsort -integer -index 0 [lsort -index 1 $old]]
  set gate_index [free_index tdo_enable_ $gate_index]
  set relief [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] tdo_enable_$gate_index]
  set relief_net [odb::dbNet_create $block [free_net_name tdo_enable_net_]]
  [$relief findITerm A] connect $net
  [$relief findITerm X] connect $relief_net
  foreach iterm [concat $added [lmap item [lrange $old 0 [expr {$moved - 1}]] {lindex $item 2}]] {
    $iterm disconnect
    $iterm connect $relief_net
  }
  dict set net_map ${name}_relief $relief_net
  lappend new_cells $relief
  utl::info FLW 1053 "[$net getName] over the fanout limit: [$relief getName] drives [llength $added] new and $moved old loads ([join [lmap item [lrange $old 0 [expr {$moved - 1}]] {lindex $item 1}] {, }]), [loads $net] loads left"
}

set register_net [odb::dbNet_create $block [free_net_name tdo_enable_net_]]
[$register findITerm $register_output] connect $register_net
set buffer_index [free_index output [llength [$block getBTerms]]]
set buffer [odb::dbInst_create $block [$port_buffer getMaster] output$buffer_index]
[$buffer findITerm [[$buffer_input getMTerm] getName]] connect $register_net
set port_net [odb::dbNet_create $block $new_port]
foreach iterm [$buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $port_net
  }
}
lappend new_cells $buffer
set changed_nets {}
dict for {name net} $net_map {
  if {![string match "tdo_enable_net_*" [$net getName]]} {
    lappend changed_nets $net
  }
}
lappend changed_nets $clock_net $reset_net
set new_nets [list $register_net $port_net]
dict for {name net} $net_map {
  if {[string match "tdo_enable_net_*" [$net getName]]} {
    lappend new_nets $net
  }
}
set changed_nets [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed_nets]
set new_nets [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_nets]
utl::info FLW 1027 "[llength $new_cells] cells added: [join [lmap inst $new_cells {expr {"[$inst getName] ([[$inst getMaster] getName])"}}] {, }]"
utl::info FLW 1028 "[llength $new_nets] new nets, [llength $changed_nets] nets gain a pin: [join [lmap net $changed_nets {$net getName}] {, }]"
step_done "netlist"

# The new pin goes midway between its neighbours on the north edge, on the
# layer of the reference pin, snapped to that layer's track.
proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
}
lassign [pin_box $reference_bterm] layer_name x0 y0 x1 y1 pin_status
lassign [pin_box [$block findBTerm $neighbour_port]] - nx0 - nx1
set middle [expr {($x0 + $x1 + $nx0 + $nx1) / 4}]
set layer [$tech findLayer $layer_name]
set grid [$block findTrackGrid $layer]
set nearest ""
foreach x [$grid getGridX] {
  if {$nearest eq "" || abs($x - $middle) < abs($nearest - $middle)} {
    set nearest $x
  }
}
set half_width [expr {($x1 - $x0) / 2}]
set bterm [odb::dbBTerm_create $port_net $new_port]
$bterm setIoType OUTPUT
$bterm setSigType SIGNAL
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$nearest - $half_width}] $y0 [expr {$nearest + $half_width}] $y1
$bpin setPlacementStatus $pin_status
utl::info FLW 1029 [format "%s on %s at x %.3f um, between %s at %.3f and %s at %.3f" $new_port $layer_name [microns $nearest] \
  $reference_port [microns [expr {($x0 + $x1) / 2}]] $neighbour_port [microns [expr {($nx0 + $nx1) / 2}]]]
step_done "pin"

# Each new cell goes on the nearest run of fill cells that holds it, in the
# rows around its target: the register and its gates by jtag_tdo's register,
# the buffer by jtag_tdo's buffer. Only the fill cells under it go.
set fill_masters $::env(FILL_CELLS)
proc row_items {row nearby} {
  set box [$row getBBox]
  set items {}
  foreach inst $nearby {
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin] && [$inst_box xMax] > [$box xMin] && [$inst_box xMin] < [$box xMax]} {
      lappend items [list [$inst_box xMin] [$inst_box xMax] [expr {[[$inst getMaster] getName] in $::fill_masters}] $inst]
    }
  }
  return [lsort -integer -index 0 $items]
}

# the cells within reach of x y, and the rows through them
proc nearby_cells {x y reach} {
  set nearby {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
      lappend nearby $inst
    }
  }
  return $nearby
}

# every site-aligned spot on a run of fill cells that holds the width, nearest first
proc fill_spots {rows nearby target_x target_y width} {
  set spots {}
  foreach row $rows {
    set row_y [[$row getBBox] yMin]
    set site_width [[$row getSite] getWidth]
    set run_start ""
    set run_end ""
    set runs {}
    foreach item [row_items $row $nearby] {
      lassign $item item_x0 item_x1 fill
      if {$fill && $run_end ne "" && $item_x0 == $run_end} {
        set run_end $item_x1
        continue
      }
      if {$run_end ne ""} {
        lappend runs [list $run_start $run_end]
      }
      set run_start [expr {$fill ? $item_x0 : ""}]
      set run_end [expr {$fill ? $item_x1 : ""}]
    }
    if {$run_end ne ""} {
      lappend runs [list $run_start $run_end]
    }
    foreach run $runs {
      lassign $run start end
      for {set x $start} {$x + $width <= $end} {incr x $site_width} {
        lappend spots [list [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}] $row_y $x $row]
      }
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $spots]]]
}

# Metal1 and Metal2 of the signal wires, which a new cell's pins must keep
# clear of: the router cannot reach a pin that a held wire covers
proc pin_layer_shapes {} {
  set shapes {}
  foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer in {Metal1 Metal2}} {
            lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
  }
  return $shapes
}

# no Metal1 wire over the cell, and no Metal2 wire within margin of a signal pin
proc clear_of_wires {master orient x y shapes} {
  set width [$master getWidth]
  set height [$master getHeight]
  set margin [dbu 0.3]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient eq "MX"} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend pins [list [expr {$x + [$box xMin] - $margin}] [expr {$y + $y0 - $margin}] [expr {$x + [$box xMax] + $margin}] [expr {$y + $y1 + $margin}]]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer eq "Metal1"} {
      if {$x0 < $x + $width && $x1 > $x && $y0 < $y + $height && $y1 > $y} {
        return 0
      }
      continue
    }
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
        return 0
      }
    }
  }
  return 1
}

proc place_on_fill {inst target_x target_y} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set best ""
  set tried 0
  foreach reach {10.0 20.0 40.0 80.0} {
    set reach [dbu $reach]
    set nearby [nearby_cells $target_x $target_y [expr {2 * $reach}]]
    set shapes {}
    foreach shape $::pin_layer_shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$x1 > $target_x - 2 * $reach && $x0 < $target_x + 2 * $reach && $y1 > $target_y - 2 * $reach && $y0 < $target_y + 2 * $reach} {
        lappend shapes $shape
      }
    }
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {abs([$box yMin] - $target_y) <= $reach && [$box xMin] < $target_x + $reach && [$box xMax] > $target_x - $reach} {
        lappend rows $row
      }
    }
    foreach spot [fill_spots $rows $nearby $target_x $target_y $width] {
      lassign $spot cost row_y x row
      incr tried
      if {[clear_of_wires $master [$row getOrient] $x $row_y $shapes]} {
        set best $spot
        break
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 1030 "no run of fill cells within 80 um of the target holds [$inst getName] clear of other wires"
  }
  lassign $best cost row_y x row
  set removed {}
  foreach item [row_items $row $nearby] {
    lassign $item item_x0 item_x1 fill other
    if {$fill && $item_x0 < $x + $width && $item_x1 > $x} {
      lappend removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  utl::info FLW 1031 [format "%s at (%.2f, %.2f), the nearest of %d spots tried that is clear of other wires, in place of %s" \
    [$inst getName] [microns $x] [microns $row_y] $tried [join $removed {, }]]
  return $removed
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}
set ::pin_layer_shapes [pin_layer_shapes]
set removed_fill {}
lassign [center $reference_register] target_x target_y
foreach inst [lrange $new_cells 0 end-1] {
  lappend removed_fill {*}[place_on_fill $inst $target_x $target_y]
}
lassign [center $port_buffer] target_x target_y
lappend removed_fill {*}[place_on_fill $buffer $target_x $target_y]

# only the new cells may move in legalization
proc legalize {new_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    utl::info FLW 1032 [format "%s placed at (%.2f, %.2f)" [$inst getName] [microns $x] [microns $y]]
  }
  global_connect
}
legalize $new_cells
step_done "placement"

# Routing: the new nets and the nets that gain a pin lose their wires and are
# routed in a scratch session, read from the patched DEF, where every other
# signal net is special wiring; their wires are then encoded here again.
proc route_nets {nets tag} {
  set results $::env(ECO_RESULTS)
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set def $results/${tag}.def
  write_def $def
  set file [open $results/${tag}_nets.txt w]
  puts $file [join [lsort [lmap net $nets {$net getName}]] "\n"]
  close $file
  set start [clock milliseconds]
  exec env ROUTE_DEF=$def ROUTE_NETS=$results/${tag}_nets.txt ROUTE_WIRES=$results/${tag}_wires.txt \
    ROUTE_DRC=$results/${tag}_drc.rpt ROUTE_LAYERS_TCL=$::env(ECO_ROUTE_TCL) ROUTE_END_ITER=8 \
    $::openroad -exit -no_init -threads $::threads [file join $::script_dir route.tcl] > $results/${tag}.log 2>@1
  utl::info FLW 1033 [format "%s: scratch session took %.1f s" $tag [expr {([clock milliseconds] - $start) / 1000.0}]]
  set markers 0
  if {[file exists $results/${tag}_drc.rpt]} {
    set file [open $results/${tag}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  if {$markers} {
    utl::error FLW 1034 "$tag: the detailed router left $markers markers ($results/${tag}_drc.rpt)"
  }
  set file [open $results/${tag}_wires.txt]
  set vias {}
  set copied 0
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      vias {
        set vias [lindex $line 1]
      }
      net {
        lassign $line - name lines
        set net [[ord::get_db_block] findNet $name]
        encode_wire $net $lines $vias
        if {[decode_wire $net] ne $lines} {
          utl::error FLW 1035 "$name: the copied wire decodes differently from the routed one"
        }
        incr copied
      }
    }
  }
  close $file
  file delete $def
  utl::info FLW 1036 "$tag: wires of $copied nets copied"
}
set routed_nets [concat $new_nets $changed_nets]
route_nets $routed_nets tdo_enable_route
step_done "routing"

# antennas on the routed nets: a diode beside each gate over the limit, and
# its net routed once more
proc antenna_pins {nets report} {
  set pins {}
  foreach net $nets {
    if {![check_antennas -net [$net getName] -report_file $report]} {
      continue
    }
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line -> inst pin]} {
        continue
      }
      if {[string match "*(VIOLATED)*" $line]} {
        lappend pins [list $net [string map {\\ {}} $inst] $pin]
      }
    }
    close $file
  }
  return [lsort -unique $pins]
}
set antenna_report $results/tdo_enable_antenna.rpt
set violations [antenna_pins $routed_nets $antenna_report]
utl::info FLW 1037 "[llength $violations] gates over the antenna limit on the routed nets"
if {[llength $violations]} {
  set ::pin_layer_shapes [pin_layer_shapes]
  set diodes {}
  set repaired {}
  set diode_index 0
  foreach violation $violations {
    lassign $violation net inst_name pin
    set diode_index [free_index tdo_enable_diode_ $diode_index]
    set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] tdo_enable_diode_$diode_index]
    [$diode findITerm A] connect $net
    lassign [center [$block findInst $inst_name]] target_x target_y
    lappend removed_fill {*}[place_on_fill $diode $target_x $target_y]
    lappend diodes $diode
    lappend new_cells $diode
    lappend repaired $net
  }
  legalize $diodes
  route_nets [lsort -unique $repaired] tdo_enable_antenna_route
  set violations [antenna_pins $routed_nets $antenna_report]
  utl::info FLW 1048 "[llength $diodes] diodes added, [llength $violations] gates over the limit left"
}
set antenna_violations [llength $violations]
step_done "antennas"

# timing and electrical limits of the new paths, with both SDCs and
# sign-off's extraction of the routed database
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
write_db $results/tdo_enable_routed.odb
exec env EXTRACT_DESIGN=$results/tdo_enable_routed.odb EXTRACT_RULES=$::env(RCX_RULES) EXTRACT_PREFIX=$results/tdo_enable \
  $::openroad -exit -no_init -threads 1 $::env(ECO_EXTRACT_TCL) > $results/tdo_enable_extract.log 2>@1
file delete $results/tdo_enable_routed.odb
read_spef -corner slow $results/tdo_enable_slow.spef
read_spef -corner fast $results/tdo_enable_fast.spef

set failures 0
foreach {kind paths} [list \
    "to $register_name" [list -to [get_pins [$register getName]/D]] \
    "from $register_name" [list -from [get_pins [$register getName]/CLK]]] {
  foreach delay {max min} {
    foreach corner {slow fast} {
      set ends [find_timing_paths {*}$paths -path_delay $delay -scene $corner -group_path_count 1]
      foreach end $ends {
        set slack [get_property $end slack]
        utl::info FLW 1038 [format "%s, %s, %s: slack %.3f ns at %s" $kind $delay $corner $slack \
          [get_full_name [get_property $end endpoint]]]
        if {$slack < 0} {
          incr failures
        }
      }
    }
  }
}
report_checks -to [get_ports $new_port] -path_delay max -scene slow -format full_clock_expanded -fields {slew cap} -digits 3
report_checks -to [get_pins [$register getName]/D] -path_delay min -scene fast -format full_clock_expanded -fields {slew cap} -digits 3
set limits_report $results/tdo_enable_limits.rpt
# the kit's fanout limit, which the flow's constraints leave unset and sign-off holds every net to
set_max_fanout 8 [current_design]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 -no_line_splits > $limits_report
set file [open $limits_report]
set limits_text [read $file]
close $file
set checked_pins {}
foreach net $routed_nets {
  foreach iterm [$net getITerms] {
    lappend checked_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
lappend checked_pins $new_port
set electrical 0
foreach line [split $limits_text "\n"] {
  if {[lindex $line 0] in $checked_pins && [string match "*VIOLATED*" $line]} {
    utl::warn FLW 1039 "limit missed: $line"
    incr electrical
  }
}
utl::info FLW 1040 "$failures new paths miss setup or hold, $electrical pins of the routed nets miss a slew, capacitance or fanout limit"
step_done "timing"

# Fill the gaps, and the figures. The new fill cells get names of their own:
# with the flow's prefix, one took the name of a removed fill cell of another
# size, which reads as a moved cell.
filler_placement -prefix tdo_enable_fill_ $fill_masters
global_connect
set places_after [places]
set added 0
set moved 0
set removed 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    incr removed
  } elseif {[dict get $places_after $name] ne $place} {
    incr moved
    utl::warn FLW 1041 "$name moved"
  }
}
set added_fill 0
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    incr added
    if {[lindex $place 0] in $fill_masters} {
      incr added_fill
    }
  }
}
set wires_after [wire_state]
set rerouted {}
dict for {name lines} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $lines} {
    lappend rerouted $name
  }
}
set routed_names [lmap net $routed_nets {$net getName}]
set unexpected {}
foreach name $rerouted {
  if {$name ni $routed_names} {
    lappend unexpected $name
  }
}
set length_after [total_length $wires_after]
foreach name $rerouted {
  set before [expr {[dict exists $wires_before $name] ? [lines_length [dict get $wires_before $name]] : 0.0}]
  utl::info FLW 1052 [format "%s: %.1f um before, %.1f um after" $name $before [lines_length [dict get $wires_after $name]]]
}
utl::info FLW 1042 "cells: $added added ($added_fill of them fill), $removed removed (fill: [llength $removed_fill]), $moved moved"
utl::info FLW 1043 "nets: [llength $rerouted] with new or changed wires ([join $rerouted {, }]), [llength $unexpected] others"
utl::info FLW 1044 [format "routed signal wire: %.1f um before, %.1f um after (%+.1f um)" $length_before $length_after [expr {$length_after - $length_before}]]
step_done "fill"
if {$moved || [llength $unexpected] || $failures || $electrical || $antenna_violations} {
  utl::error FLW 1045 "the stage missed: $moved cells moved, [llength $unexpected] held nets changed, $failures paths, $electrical limits, $antenna_violations antenna violations"
}

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
step_done "write"
utl::info FLW 1046 "steps (s): $::step_times"
