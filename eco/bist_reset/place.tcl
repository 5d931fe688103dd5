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
# joins the leaf net of the same clock or reset, behind the same buffer tree,
# that has room and whose driver stands nearest the reference register. A net
# that drives a buffer of the tree is no leaf: a register on it would be
# clocked ahead of the rest, so a clock takes only leaves, while a reset
# takes such a net when no leaf has room.
proc net_with_room {net near {leaf_only 1}} {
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
    set leaf 1
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        set leaf 0
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree [$output getNet]
          }
        }
      }
    }
    set driver [driver_of $candidate]
    if {($leaf_only && !$leaf) || [loads $candidate] >= $limit || $driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    # a reset may join a net nearer the root when no leaf has room
    set distance [expr {abs($x - $near_x) + abs($y - $near_y) + ($leaf ? 0 : 1000000000)}]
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

proc free_net_name {prefix} {
  set index 0
  while {[[ord::get_db_block] findNet ${prefix}$index] ne "NULL"} {
    incr index
  }
  return ${prefix}$index
}

# A new cell goes on the nearest run of fill cells that holds it, in the rows
# around its target. Only the fill cells under it go.
set ::fill_masters $::env(FILL_CELLS)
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

# nets routed in a scratch session from the patched DEF, where every other
# signal net is special wiring, and their wires encoded here again
# A held net beside a marker that the router left is released and routed
# too, at most twice, and the nets routed in the end are returned.
proc route_nets {nets tag} {
  set results $::env(ECO_RESULTS)
  for {set attempt 1} {1} {incr attempt} {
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
      $::openroad -exit -no_init -threads $::threads [file join $::script_dir .. tdo_enable route.tcl] > $results/${tag}.log 2>@1
    utl::info FLW 1033 [format "%s: scratch session %d took %.1f s" $tag $attempt [expr {([clock milliseconds] - $start) / 1000.0}]]
    set markers 0
    set blocking {}
    if {[file exists $results/${tag}_drc.rpt]} {
      set file [open $results/${tag}_drc.rpt]
      set report [read $file]
      close $file
      set markers [regexp -all -line {^\s*violation type:} $report]
      foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [lsearch -exact $nets $net] < 0 && [lsearch -exact $blocking $net] < 0} {
          lappend blocking $net
        }
      }
    }
    if {!$markers} {
      break
    }
    if {$attempt == 3 || ![llength $blocking]} {
      utl::error FLW 1034 "$tag: the detailed router left $markers markers ($results/${tag}_drc.rpt)"
    }
    utl::warn FLW 1054 "$tag: $markers markers left, so [join [lmap net $blocking {$net getName}] {, }] are routed again as well"
    file copy -force $results/${tag}_drc.rpt $results/${tag}_drc_$attempt.rpt
    lappend nets {*}$blocking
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
  return $nets
}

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
  return [lsort -unique -command {apply {{a b} {string compare "[[lindex $a 0] getName] [lrange $a 1 end]" "[[lindex $b 0] getName] [lrange $b 1 end]"}}} $pins]
}
