proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc master_size {inst orient} {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

# lower-left corner of the turned outline at x y, snapped down to the site grid and rows
proc place_fixed {inst x y orient} {
  set site_width 0.48
  set row_height 3.78
  lassign [core_box] core_x core_y
  set x [expr {$core_x + floor(($x - $core_x) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y + floor(($y - $core_y) / $row_height + 1e-6) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# hard placement blockages in strips around a macro, one width per side, clipped to the core
proc add_halo {inst west south east north} {
  set box [$inst getBBox]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set outer_y0 [expr {max($core_y0, $y0 - $south)}]
  set outer_y1 [expr {min($core_y1, $y1 + $north)}]
  set strips [list \
    [list [expr {max($core_x0, $x0 - $west)}] $outer_y0 $x0 $outer_y1] \
    [list $x1 $outer_y0 [expr {min($core_x1, $x1 + $east)}] $outer_y1] \
    [list $x0 $outer_y0 $x1 $y0] \
    [list $x0 $y1 $x1 $outer_y1]]
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    if {$sx1 > $sx0 && $sy1 > $sy0} {
      odb::dbBlockage_create [ord::get_db_block] [dbu $sx0] [dbu $sy0] [dbu $sx1] [dbu $sy1] $inst
    }
  }
}

# clock names of the clock pin of a register, empty for a register that no clock reaches
proc register_clocks {inst} {
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    lappend clocks [get_full_name $clock]
  }
  return $clocks
}

# scan twin of each of the kit's flops
proc scan_twin {master} {
  set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
  if {[dict exists $twins $master]} {
    return [dict get $twins $master]
  }
  return ""
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# standard-cell area as it will be placed: flops as their scan twins, and the
# synthesis buffers, which the floorplan step removes, left out
proc expected_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && [register_clocks $inst] ne "tck"} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

proc macro_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# register nearest a boundary pin, at most three cells away, downstream of
# the pin (an input port or a hardened block's output) or upstream of it
proc boundary_register {net downstream} {
  set nets [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $downstream} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[string match sg13g2_*df* [$master getName]]} {
          if {!$downstream || [[$iterm getMTerm] getName] eq "D"} {
            return $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] == $downstream && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# registers held for global placement in a band of rows along their pins,
# stacked down (-1) or up (1) from the edge
proc hold_in_band {registers edge step rows} {
  set row_height 3.78
  lassign [core_box] west
  set fill [lrepeat $rows $west]
  set index 0
  foreach {register pin_x} [lsort -real -stride 2 -index 1 $registers] {
    set row [expr {$index % $rows}]
    set width [microns [[$register getMaster] getWidth]]
    set x [expr {max($pin_x - $width / 2, [lindex $fill $row])}]
    set y [expr {$step < 0 ? $edge - ($row + 1) * $row_height : $edge + $row * $row_height}]
    $register setLocation [dbu [expr {floor($x / 0.48) * 0.48}]] [dbu $y]
    $register setPlacementStatus FIRM
    lset fill $row [expr {$x + $width}]
    incr index
  }
}

proc pin_x {box} {
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# A port register whose clock arrives over limit ns after the clock's mean
# swaps its clock pin with a register within 60 um that arrives within 0.1 ns
# of the mean, so that neither leaf changes its load (in run grid_eco2 one
# leaf of eight sinks put u_distributor.beat_valid 0.72 ns after the mean).
# The arrivals are the slow corner's, from the parasitics already loaded.
proc balance_port_registers {clock limit} {
  lassign [::clock_arrival::measure $clock] name arrivals means
  set mean [dict get $means slow]
  set block [ord::get_db_block]
  # registers on a path from a data input or to an output; resets and the
  # scan controls are held in every mode
  set port_registers [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rst_n|axi_aresetn|jtag_trst_n|scan_en|scan_mode)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      dict set port_registers [$inst getName] 1
    }
  }
  set late {}
  set near_mean {}
  dict for {pin corners} $arrivals {
    if {![dict exists $corners slow]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set offset [expr {[dict get $corners slow] - $mean}]
    if {[dict exists $port_registers [$inst getName]]} {
      if {$offset > $limit * 1e-9} {
        lappend late $inst
      }
    } elseif {abs($offset) < 0.1e-9} {
      lappend near_mean $inst
    }
  }
  set swapped 0
  foreach inst $late {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance [dbu 60]
    foreach other $near_mean {
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::warn FLW 933 "no register near the mean arrival within 60 um of [$inst getName]"
      continue
    }
    set near_mean [lsearch -all -inline -not -exact $near_mean $best]
    set pin [$inst findITerm CLK]
    set other_pin [$best findITerm CLK]
    set net [$pin getNet]
    set other_net [$other_pin getNet]
    $pin disconnect
    $other_pin disconnect
    $pin connect $other_net
    $other_pin connect $net
    incr swapped
  }
  utl::info FLW 934 [format "%s: %d of %d late port registers moved to a leaf near the mean of %.3f ns" \
    $name $swapped [llength $late] [expr {$mean * 1e9}]]
}

# the first index from start on whose name prefix_index no instance of the
# block has: an ECO round runs on the database of the round before it, whose
# instances keep their names, and a name in use makes no new instance
proc free_index {prefix start} {
  set block [ord::get_db_block]
  while {[$block findInst ${prefix}$start] ne "NULL"} {
    incr start
  }
  return $start
}
