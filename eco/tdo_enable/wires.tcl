# A net's wiring as text, one dbWireDecoder step a line, so that a net
# routed in another session can be written again into this one. Junction
# ids are kept as the decoder gives them and mapped again when encoded.
proc decode_wire {net} {
  set lines {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lines
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH {
        lappend lines [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend lines [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType] [[$decoder getLayer] getName]]
      } $odb::dbWireDecoder_SHORT {
        lappend lines [list SHORT [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend lines [list VWIRE [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        lappend lines [list POINT $x $y [$decoder getJunctionId]]
      } $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y ext
        lappend lines [list POINT_EXT $x $y $ext [$decoder getJunctionId]]
      } $odb::dbWireDecoder_VIA {
        lappend lines [list VIA [[$decoder getVia] getName] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend lines [list TECH_VIA [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_RECT {
        # The Tcl binding gives no deltas, so they are read from the wire's
        # data, which holds them at the patch's opcode and the three after it.
        set id [$decoder getJunctionId]
        lappend lines [list RECT [$wire getData $id] [$wire getData [expr {$id + 1}]] [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend lines [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend lines [list BTERM [[$decoder getBTerm] getName]]
      } $odb::dbWireDecoder_RULE {
        lappend lines [list RULE [[[$decoder getRule] getNonDefaultRule] getName]]
      } default {
        error "[$net getName]: unknown wire opcode $op"
      }
  }
  return $lines
}

# the geometry of each block via that the lines use, for a session that lacks it
proc block_vias {lines} {
  set block [ord::get_db_block]
  set vias [dict create]
  foreach line $lines {
    if {[lindex $line 0] ne "VIA"} {
      continue
    }
    set name [lindex $line 1]
    set boxes {}
    foreach box [[$block findVia $name] getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set vias $name $boxes
  }
  return $vias
}

proc find_block_via {name boxes} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    set found {}
    foreach box [$via getBoxes] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[lsort $found] ne [lsort $boxes]} {
      error "block via $name differs from the routed one"
    }
    return $via
  }
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create $block $name]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    odb::dbBox_create $via [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  return $via
}

# the net's wire made again from decoded lines
proc encode_wire {net lines vias} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  set count [llength $lines]
  for {set index 0} {$index < $count} {incr index} {
    set line [lindex $lines $index]
    set args [lrange $line 1 end]
    # a non-default rule follows the step that starts its path
    set rule {}
    set next [lindex $lines [expr {$index + 1}]]
    if {[lindex $next 0] eq "RULE"} {
      set layer_name [expr {[lindex $line 0] eq "JUNCTION" ? [lindex $line 3] : [lindex $line end-1]}]
      set ndr [$block findNonDefaultRule [lindex $next 1]]
      if {$ndr eq "NULL"} {
        set ndr [$tech findNonDefaultRule [lindex $next 1]]
      }
      set rule [list [$ndr getLayerRule [$tech findLayer $layer_name]]]
      incr index
    }
    switch [lindex $line 0] {
      PATH {
        lassign $args layer type
        $encoder newPath [$tech findLayer $layer] $type {*}$rule
      }
      JUNCTION {
        lassign $args junction type
        $encoder newPath [dict get $junctions $junction] $type {*}$rule
      }
      SHORT {
        lassign $args junction layer type
        $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type {*}$rule
      }
      VWIRE {
        lassign $args junction layer type
        $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type {*}$rule
      }
      POINT {
        lassign $args x y id
        dict set junctions $id [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $args x y ext id
        dict set junctions $id [$encoder addPoint $x $y $ext]
      }
      VIA {
        lassign $args name id
        dict set junctions $id [$encoder addVia [find_block_via $name [dict get $vias $name]]]
      }
      TECH_VIA {
        lassign $args name id
        dict set junctions $id [$encoder addTechVia [$tech findVia $name]]
      }
      RECT {
        $encoder addRect {*}$args
      }
      ITERM {
        lassign $args inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
      default {
        error "[$net getName]: wire step [lindex $line 0] is not copied"
      }
    }
  }
  $encoder end
}

# The path iterator leaves out the router's patches, so they are placed from
# the decoded wiring, on the layer that the path has reached.
proc patch_boxes {lines} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set boxes {}
  set layer ""
  set x 0
  set y 0
  set points [dict create]
  foreach line $lines {
    switch [lindex $line 0] {
      PATH {
        set layer [lindex $line 1]
      }
      JUNCTION {
        set layer [lindex $line 3]
        lassign [dict get $points [lindex $line 1]] x y
      }
      SHORT - VWIRE {
        set layer [lindex $line 2]
        lassign [dict get $points [lindex $line 1]] x y
      }
      POINT - POINT_EXT {
        lassign [lrange $line 1 2] x y
        dict set points [lindex $line end] [list $x $y]
      }
      VIA - TECH_VIA {
        set via [expr {[lindex $line 0] eq "VIA" ? [$block findVia [lindex $line 1]] : [$tech findVia [lindex $line 1]]}]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        dict set points [lindex $line end] [list $x $y]
      }
      RECT {
        lassign [lrange $line 1 4] x0 y0 x1 y1
        lappend boxes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $boxes
}

# held net: its wire becomes special shapes, fixed metal for the router
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set patches [patch_boxes [decode_wire $net]]
    set swire [odb::dbSWire_create $net ROUTED]
    set tech [ord::get_db_tech]
    foreach patch $patches {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# centre-line length of decoded wiring, in microns
proc lines_length {lines} {
  set length 0
  set points [dict create]
  set previous {}
  foreach line $lines {
    switch [lindex $line 0] {
      PATH - SHORT - VWIRE {
        set previous {}
      }
      JUNCTION {
        set previous [dict get $points [lindex $line 1]]
      }
      POINT - POINT_EXT {
        set point [lrange $line 1 2]
        if {[llength $previous]} {
          set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
        dict set points [lindex $line end] $point
      }
      VIA - TECH_VIA {
        dict set points [lindex $line end] $previous
      }
    }
  }
  return [ord::dbu_to_microns $length]
}
