source [file join [file dirname [info script]] .. lib.tcl]

# The partition's ECO protects each gate that check_antennas reads within a
# margin of its limit, since the kit's deck, reading the GDS whole, counts
# more metal on a gate than check_antennas does. On release 1.0 the deck put
# 13 gates of the partition over the limit of 200 (at most 245), where
# check_antennas read no net of the partition over 199. Ten of them lie
# inside the SRAMs, with a Metal2 term of up to 79 in the deck's ratio,
# where check_antennas reads the SRAM's pin as a bare gate and counts only
# the partition's wire; the other three read 201 to 203 against
# check_antennas' 197 to 199. So an SRAM input is protected from a ratio of
# 110 on (45% under the limit) and any other gate from 180 on (10%).
#
# The detailed route stage's repair_antennas with -ratio_margin 45 was tried
# first, and placed the same 288 diodes as without it (it found 255
# violations either way; release 1.0's placed 314), leaving 154 pins between
# 110 and 200, and the deck still put 7 gates over 200 inside the SRAMs. The
# margins are applied in the ECO instead: margin_diodes ahead of its timing
# repair, which then sees the diodes' load, and antenna_round in its antenna
# rounds after routing (flow/eco.tcl).
set ::macro_antenna_margin 45
set ::cell_antenna_margin 10

# each gate pin whose cumulative ratio stands within the margin of its
# limit, as {net instance pin}, from check_antennas' full report
proc ::pins_within_margin {report} {
  check_antennas -verbose -report_file $report
  set pins {}
  set ratio ""
  set margin $::cell_antenna_margin
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+) \((\S+)\)} $line -> inst pin master]} {
      set found [[ord::get_db] findMaster $master]
      set margin [expr {$found ne "NULL" && [$found isBlock] ? $::macro_antenna_margin : $::cell_antenna_margin}]
      set ratio ""
      continue
    }
    if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    }
    if {$ratio ne "" && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
      if {$required > 0 && $ratio > $required * (1.0 - $margin / 100.0)} {
        lappend pins [list $net $inst $pin]
      }
      set ratio ""
    }
  }
  close $file
  return [lsort -unique $pins]
}

proc ::find_named {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {\\ {}} $name]]
  }
  return $found
}

proc ::pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc ::has_diode_near {net place} {
  lassign $place x y
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [pin_place $iterm] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) < [dbu 15]} {
      return 1
    }
  }
  return 0
}

# a diode beside each gate within its margin where no diffusion joins, left
# PLACED for the legalizer; returns {diodes nets}
set ::margin_diode_count 0
proc ::place_margin_diodes {report} {
  set block [ord::get_db_block]
  set pins [pins_within_margin $report]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set added {}
  set touched [dict create]
  foreach entry $pins {
    lassign $entry net_name inst_name pin_name
    set net [find_named Net $net_name]
    set inst [find_named Inst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::error FLW 966 "antenna report names $net_name / $inst_name, which the database lacks"
    }
    set iterm [$inst findITerm $pin_name]
    set place [pin_place $iterm]
    if {[has_diode_near $net $place]} {
      continue
    }
    lassign $place x y
    # a later ECO round finds the diodes of the rounds before it in the
    # database, and a name in use would make no diode (release 1.1's release
    # run of commit 5b03ad8 stopped there in the partition's second round)
    while {[$block findInst margin_diode_$::margin_diode_count] ne "NULL"} {
      incr ::margin_diode_count
    }
    set diode [odb::dbInst_create $block $master margin_diode_$::margin_diode_count]
    if {$diode eq "NULL"} {
      utl::error FLW 972 "no diode made as margin_diode_$::margin_diode_count on $net_name"
    }
    incr ::margin_diode_count
    [$diode findITerm A] connect $net
    set row_y [expr {[[$inst getMaster] isBlock] ? $y : [lindex [$inst getLocation] 1]}]
    $diode setLocation [expr {$x - [dbu 0.72]}] $row_y
    $diode setPlacementStatus PLACED
    lappend added $diode
    dict set touched [$net getName] $net
  }
  utl::info FLW 967 "[llength $pins] gate pins within their margin ($::macro_antenna_margin% at SRAM inputs, $::cell_antenna_margin% else), [llength $added] diodes on [dict size $touched] nets"
  return [list $added $touched]
}

# ahead of the ECO's repair, on its routed input: flow/eco.tcl legalizes the
# new diodes and routes their nets again with the repair's
proc ::margin_diodes {} {
  lassign [place_margin_diodes $::env(ECO_RESULTS)/antenna_margin_0.rpt] added touched
  return [llength $added]
}

# one antenna round of the ECO after routing: the diodes legalized, those
# nets' wires removed and routed again globally; returns the number of
# diodes, for flow/eco.tcl to route in detail
proc ::antenna_round {} {
  set block [ord::get_db_block]
  global_route -start_incremental
  lassign [place_margin_diodes $::env(ECO_RESULTS)/antenna_margin_[incr ::antenna_round_number].rpt] added touched
  set new [dict create]
  foreach diode $added {
    dict set new [$diode getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $added]} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  return [llength $added]
}
set ::antenna_round_number 0
