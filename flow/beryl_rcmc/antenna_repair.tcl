# The top's antenna stage (make antenna-repair-top): a diode beside each gate
# that breaks the rule, and besides, a margin at cell inputs
# (ANTENNA_CELL_MARGIN) and at SRAM inputs (ANTENNA_MACRO_MARGIN), guard
# diodes at the gates near the limit on nets that each round routes again
# (ANTENNA_GUARD_MARGIN), up to ANTENNA_ROUNDS rounds, precaution diodes taken
# out again where their net's reroute makes a long detour
# (ANTENNA_DETOUR_LENGTH), and the driver of a rerouted net sized up where the
# net's slew or capacitance comes out over its limit
# (ANTENNA_ELECTRICAL_MARGIN).
source $::env(FLOW_SETTINGS)
set ::script_dir [file dirname [info script]]
source [file join $::script_dir .. lib.tcl]

# both corners, with sign-off's parasitics
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ANTENNA_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(ANTENNA_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ANTENNA_PARASITICS)/fast_1p32V_m40C.spef

proc slacks {label} {
  foreach corner {slow fast} {
    utl::info FLW 950 [format "%s, %s: setup WNS %.3f TNS %.3f, hold WNS %.3f" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
}

proc elapsed {start} {
  return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}

slacks "before"
set stage_start [clock seconds]

# routing layers and adjustments as in the flow
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] layers.tcl]

# the report escapes brackets that some names hold and others don't
proc find_named {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {\\ {}} $name]]
  }
  return $found
}

# each violating pin as {net instance pin}, from check_antennas' report; the
# pins that break the limit itself are kept in ::over_limit as well
proc violating_pins {report} {
  check_antennas -report_file $report
  set pins {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line -> inst pin]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [list $net $inst $pin]
    }
  }
  close $file
  set ::over_limit [lsort -unique $pins]
  set ::verbose_report ""
  if {[info exists ::env(ANTENNA_MACRO_MARGIN)] && $::env(ANTENNA_MACRO_MARGIN) ne ""} {
    set cell_margin ""
    if {[info exists ::env(ANTENNA_CELL_MARGIN)]} {
      set cell_margin $::env(ANTENNA_CELL_MARGIN)
    }
    lappend pins {*}[macro_pins_over_margin [file rootname $report]_macros.rpt $::env(ANTENNA_MACRO_MARGIN) $cell_margin]
  }
  return [lsort -unique $pins]
}

# An SRAM input read by check_antennas as a bare gate hides the SRAM's own
# wiring behind its pin, which the kit's deck counts: on release 1.0 the top's
# parameter SRAM had a gate at 218 in the deck (a Metal2 term of 21 on top of
# the Metal3 term of 195) on the clock net that check_antennas read at 196.
# With ANTENNA_MACRO_MARGIN (in %), each macro input whose cumulative ratio
# stands within that margin of its limit counts as violating too, and with
# ANTENNA_CELL_MARGIN each other gate within that margin: on release 1.1's
# release run the kit's deck read one gate of the top's strip at 201.8,
# where check_antennas read it under 200, and the partition's ECO already
# protects its own cells within 10%. A pin within its margin that already has
# a diode beside it starts no round of its own (see repairable below).
proc macro_pins_over_margin {report margin {cell_margin ""}} {
  check_antennas -verbose -report_file $report
  set ::verbose_report $report
  set pins [pins_within_margin $report $margin $cell_margin]
  utl::info FLW 959 "[llength $pins] input pins within their margin of the antenna limit ($margin% at macros, [expr {$cell_margin eq "" ? "none" : "$cell_margin%"}] at cells)"
  return $pins
}

# each input pin of a verbose check_antennas report whose cumulative ratio
# stands within its margin (%) of its limit, as {net instance pin}: margin at
# macros, cell_margin at other cells; an empty margin leaves that kind out
proc pins_within_margin {report margin cell_margin} {
  set pins {}
  set pin_margin ""
  set ratio ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+) \((\S+)\)} $line -> inst pin master]} {
      set found [[ord::get_db] findMaster $master]
      set macro [expr {$found ne "NULL" && [$found isBlock]}]
      set pin_margin [expr {$macro ? $margin : $cell_margin}]
      continue
    }
    if {$pin_margin eq ""} {
      continue
    }
    if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    }
    if {$ratio ne "" && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
      if {$required > 0 && $ratio > $required * (1.0 - $pin_margin / 100.0)} {
        lappend pins [list $net $inst $pin]
      }
      set ratio ""
    }
  }
  close $file
  return [lsort -unique $pins]
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set length 0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set shape [$segment cget -shape]
      if {![$shape isVia]} {
        incr length [expr {abs([$shape getDX] - [$shape getDY])}]
      }
    }
  }
  return [microns $length]
}

# A port or macro pin's net loses its wires whenever it is routed again,
# because the detailed router reads the short jogs of its pin access back
# as non-orthogonal wires and stops (DRT-1010).
proc on_edge_pin {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc has_diode_near {net place} {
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

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The incremental global route on a database read from disk writes new
# guides for every net, so that nets it was not asked to change come out far
# longer when routed again (run ant3: tbl_wdata[38] from 1.1 to 9.0 mm of
# guides). With ANTENNA_KEEP_GUIDES = 1, every net's guides are saved before
# the round's global route, and each net that the round does not repair gets
# its saved guides back afterwards (a net that had none keeps the new ones).
proc save_guides {} {
  set saved [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides]} {
      dict set saved [$net getName] $guides
    }
  }
  return $saved
}

proc restore_guides {saved touched} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name guides} $saved {
    if {[dict exists $touched $name]} {
      continue
    }
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry $guides {
      lassign $entry layer via_layer xl yl xh yh congested jumper term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $xl $yl $xh $yh] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
    incr restored
  }
  return $restored
}

# the diode goes on the pin's own row, then legalization moves it
proc add_diode {net iterm name} {
  set block [ord::get_db_block]
  lassign [pin_place $iterm] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$inst findITerm A] connect $net
  set row_y [lindex [[$iterm getInst] getLocation] 1]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set row_y $y
  }
  $inst setLocation [expr {$x - [dbu 0.72]}] $row_y
  $inst setPlacementStatus PLACED
  return $inst
}

# Every routing round reroutes the nets on ports and macro pins, so a long
# one can break the rule at a new gate each time. With ANTENNA_GUARD_LENGTH
# set, a gate on such a net, or on a violating net, also gets a diode when
# the net's wire is at least that many um long. It is off by default: with
# 150 um, 1,335 such diodes left the incremental global route congested and
# the detailed route at 60,230 markers after its first pass.
set guard_length [expr {[info exists ::env(ANTENNA_GUARD_LENGTH)] ? $::env(ANTENNA_GUARD_LENGTH) : ""}]

# Every round also routes again the nets on ports and partition pins, about
# 2,400 of them, so that a gate on one of them that stood just under the limit
# can break it after the round's reroute, where no round is left to mend it:
# with a 10% margin at cell inputs and three rounds, round 3 left a gate of the
# top's strip over the limit (the kit's deck made stricter read it at 247.4),
# and release 1.1's release run left the strip's one gate at 201.8 in that
# deck. With ANTENNA_GUARD_MARGIN (in %), each cell input on a net that the
# round routes again, whose cumulative ratio stands within that margin of its
# limit, gets a diode in that round, so that no later reroute of its net can
# take it over the limit.
set guard_margin [expr {[info exists ::env(ANTENNA_GUARD_MARGIN)] ? $::env(ANTENNA_GUARD_MARGIN) : ""}]
set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) ne "" ? $::env(ANTENNA_ROUNDS) : 3}]
set report $::env(ANTENNA_RESULTS)/antenna_repair.rpt
set diode_count 0
set diodes_added 0

# A precaution diode (at a cell input under the limit, within the cell or
# guard margin) whose net comes out of the round's reroute more than twice as
# long (ANTENNA_DETOUR_FACTOR) and at least ANTENNA_DETOUR_LENGTH um longer
# is taken out again, and the net is routed once more on its guides from
# before the round, as it was;
# its gates get no precaution diode in a later round. In the run of commit
# f661891 two reset nets with margin diodes came out 4 to 5 times longer on
# new guides from the incremental global route and broke sign-off.
set detour_length [expr {[info exists ::env(ANTENNA_DETOUR_LENGTH)] ? $::env(ANTENNA_DETOUR_LENGTH) : ""}]
set detour_factor [expr {[info exists ::env(ANTENNA_DETOUR_FACTOR)] && $::env(ANTENNA_DETOUR_FACTOR) ne "" ? $::env(ANTENNA_DETOUR_FACTOR) : 2}]
set ::no_precaution [dict create]

proc restore_net_guides {saved net} {
  set name [$net getName]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  if {![dict exists $saved $name]} {
    return 0
  }
  foreach entry [dict get $saved $name] {
    lassign $entry layer via_layer xl yl xh yh congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $xl $yl $xh $yh] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
  return 1
}

# the pins that a round can mend: every pin over the limit, and each pin
# within its margin that has no diode beside it yet
proc repairable {pins} {
  set kept {}
  foreach violation $pins {
    lassign $violation net_name inst_name pin_name
    if {[lsearch -exact $::over_limit $violation] < 0} {
      if {[dict exists $::no_precaution $net_name]} {
        continue
      }
      set net [find_named Net $net_name]
      set inst [find_named Inst $inst_name]
      if {$net eq "NULL" || $inst eq "NULL" || [has_diode_near $net [pin_place [$inst findITerm $pin_name]]]} {
        continue
      }
    }
    lappend kept $violation
  }
  return $kept
}

# Sign-off's slew and capacitance limits on the nets that the stage routes
# again. In a run of this stage without this step on the third attempt's
# database (run antd), two SRAM address nets that took a diode for the
# margin at SRAM inputs came out 200 to 250 um longer, and their
# sg13g2_buf_2 drivers left 0.7214 and 0.6213 ns at the parameter SRAM's
# inputs, over its 0.5952 ns. After each round's route the stage extracts as
# sign-off does: the kit's rules (RCX_RULES), sign-off's resistance on each
# via cut (as in parasitics.tcl), and capacitance 1.12 times nominal at the
# slow corner and 0.88 times at the fast. On run antd's database this gave
# sign-off's two slews and its setup slack (+0.0674 ns) to four digits. Each
# pin whose slew or capacitance at the slow corner stands over its limit less
# ANTENNA_ELECTRICAL_MARGIN (%), on a net that the stage has routed again,
# gets its net's driver sized up one step (sg13g2_buf_2 to sg13g2_buf_4, say)
# in the next round, as does the driver of any pin over the limit itself; the
# round routes the driver's nets again, and another round is run for it if
# the antenna repair needs none.
set electrical_margin [expr {[info exists ::env(ANTENNA_ELECTRICAL_MARGIN)] && $::env(ANTENNA_ELECTRICAL_MARGIN) ne "" ? $::env(ANTENNA_ELECTRICAL_MARGIN) : ""}]

# sign-off's extraction of the stage's database as it stands (or of design)
# into both corners, each written to tag_corner.spef by extract_rc.tcl in a
# session of its own, which leaves this session's wires as they are
proc extract_corners {tag {design ""}} {
  set written 0
  if {$design eq ""} {
    set design $::env(ANTENNA_RESULTS)/${tag}.odb
    write_db $design
    set written 1
  }
  set openroad [expr {[info exists ::env(ANTENNA_OPENROAD)] && $::env(ANTENNA_OPENROAD) ne "" ? $::env(ANTENNA_OPENROAD) : "openroad"}]
  set prefix $::env(ANTENNA_RESULTS)/$tag
  exec env EXTRACT_DESIGN=$design EXTRACT_RULES=$::env(RCX_RULES) EXTRACT_PREFIX=$prefix \
    $openroad -exit -no_init -threads 1 [file join $::script_dir extract_rc.tcl] > ${prefix}_extract.log 2>@1
  if {$written} {
    file delete $design
  }
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# each pin whose slew or capacitance at the slow corner stands over its limit
# less margin (%), as {kind pin limit value}, from the worst 1,000 by slack
proc electrical_pins {margin} {
  set report $::env(ANTENNA_RESULTS)/electrical.rpt
  report_check_types -max_slew -max_capacitance -scenes slow -max_count 1000 -digits 4 -no_line_splits > $report
  set pins {}
  set kind ""
  set parsed 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit value slack]} {
      if {$kind eq ""} {
        utl::error FLW 976 "electrical report line before its section: $line"
      }
      incr parsed
      if {$value > $limit * (1.0 - $margin / 100.0)} {
        lappend pins [list $kind $pin $limit $value]
      }
    }
  }
  close $file
  if {!$parsed} {
    utl::error FLW 976 "no pin read from $report"
  }
  return $pins
}

# the next larger drive of a master's function (sg13g2_buf_2 to sg13g2_buf_4),
# or NULL
proc larger_master {master} {
  if {[$master isBlock] || ![regexp {^(.*)_([0-9]+)$} [$master getName] -> base size]} {
    return NULL
  }
  set best NULL
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" [$other getName] -> other_size] && $other_size > $size
          && [llength [get_lib_cells -quiet [$other getName]]]
          && ($best eq "NULL" || $other_size < $best_size)} {
        set best $other
        set best_size $other_size
      }
    }
  }
  return $best
}

# the instances whose drive to size up: the driver of each pin's net, for the
# pins within the margin on nets that the stage has routed again and the pins
# over the limit on any net; sta names
# the pins, since the database's names escape brackets that sta's don't
proc electrical_drivers {margin} {
  set drivers {}
  foreach entry [electrical_pins $margin] {
    lassign $entry kind pin_name limit value
    if {[string first / $pin_name] >= 0} {
      set found [sta::find_pin $pin_name]
      set term [expr {$found eq "NULL" ? "NULL" : [sta::sta_to_db_pin $found]}]
    } else {
      set term [[ord::get_db_block] findBTerm $pin_name]
      if {$term eq "NULL"} {
        set term [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $pin_name]]
      }
    }
    if {$term eq "NULL" || $term eq "" || [$term getNet] eq "NULL"} {
      utl::error FLW 976 "electrical report pin $pin_name not found"
    }
    set net [$term getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    set what [format "%s %s %.4f (limit %.4f) on %s" $kind $pin_name $value $limit [$net getName]]
    if {![dict exists $::rerouted [$net getName]] && $value <= $limit} {
      utl::warn FLW 977 "$what, within the margin on a net that the stage did not route again, is left"
    } elseif {$driver eq "NULL" || [larger_master [$driver getMaster]] eq "NULL"} {
      utl::warn FLW 978 "$what has no driver to size up"
    } else {
      utl::info FLW 979 "$what: its driver [$driver getName] ([[$driver getMaster] getName]) is sized up"
      lappend drivers $driver
    }
  }
  # by name, since the order of sizing decides the legalization and so the
  # route, and handles follow the session's memory (the release run of commit
  # 4d5eaba and run ant3 sized the same two drivers in the two orders)
  set named [dict create]
  foreach driver $drivers {
    dict set named [$driver getName] $driver
  }
  set sorted {}
  foreach name [lsort [dict keys $named]] {
    lappend sorted [dict get $named $name]
  }
  return $sorted
}
set ::rerouted [dict create]
set ::electrical_drivers {}

remove_fillers
set violations [repairable [violating_pins $::env(ANTENNA_RESULTS)/antenna_before.rpt]]
utl::info FLW 951 "[llength $violations] violating pins on [llength [lsort -unique [lsearch -all -inline -index 0 -subindices $violations *]]] nets before repair, [llength $::over_limit] of them over the limit"

set keep_guides [expr {[info exists ::env(ANTENNA_KEEP_GUIDES)] && $::env(ANTENNA_KEEP_GUIDES) eq "1"}]
for {set round 1} {$round <= $rounds && ([llength $violations] || [llength $::electrical_drivers])} {incr round} {
  set round_start [clock seconds]
  set block [ord::get_db_block]
  if {$keep_guides} {
    set saved_guides [save_guides]
    utl::info FLW 958 "round $round: guides of [dict size $saved_guides] nets saved"
  }
  global_route -start_incremental

  # a diode beside each violating pin
  set added {}
  set new [dict create]
  set must_nets [dict create]
  set touched [dict create]
  set precaution [dict create]
  foreach violation $violations {
    lassign $violation net_name inst_name pin_name
    set net [find_named Net $net_name]
    set inst [find_named Inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set must [expr {[lsearch -exact $::over_limit $violation] >= 0 || [[$inst getMaster] isBlock]}]
    if {!$must && [dict exists $::no_precaution $net_name]} {
      continue
    }
    dict set touched $net_name $net
    if {[has_diode_near $net [pin_place $iterm]]} {
      continue
    }
    set diode_count [free_index antenna_diode_ $diode_count]
    set inst [add_diode $net $iterm antenna_diode_$diode_count]
    lappend added $inst
    dict set new [$inst getName] 1
    incr diode_count
    if {!$must} {
      dict lappend precaution $net_name $inst
    } else {
      dict set must_nets $net_name 1
    }
  }
  set repaired [llength $added]

  # drivers sized up for the last round's slew and capacitance; they move
  # with the new diodes, and their nets are routed again
  set resized 0
  set resized_nets [dict create]
  foreach inst $::electrical_drivers {
    set inst_name [$inst getName]
    set larger [larger_master [$inst getMaster]]
    set from [[$inst getMaster] getName]
    if {![$inst swapMaster $larger]} {
      utl::error FLW 980 "$inst_name could not take [$larger getName]"
    }
    utl::info FLW 981 "round $round: $inst_name sized up from $from to [$larger getName]"
    dict set new [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set resized_nets [$net getName] $net
      }
    }
    incr resized
  }

  # guard diodes at the gates near the limit on nets that this round routes again
  if {$guard_margin ne ""} {
    if {$::verbose_report eq ""} {
      set ::verbose_report $::env(ANTENNA_RESULTS)/antenna_guard_$round.rpt
      check_antennas -verbose -report_file $::verbose_report
    }
    foreach candidate [pins_within_margin $::verbose_report "" $guard_margin] {
      lassign $candidate net_name inst_name pin_name
      set net [find_named Net $net_name]
      set inst [find_named Inst $inst_name]
      if {$net eq "NULL" || $inst eq "NULL"} {
        utl::error FLW 973 "guard candidate $net_name $inst_name/$pin_name not found"
      }
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {![dict exists $touched $net_name] && ![on_edge_pin $net]} {
        continue
      }
      if {[dict exists $::no_precaution $net_name]} {
        continue
      }
      set iterm [$inst findITerm $pin_name]
      if {[has_diode_near $net [pin_place $iterm]]} {
        continue
      }
      set diode_count [free_index antenna_diode_ $diode_count]
      set diode [add_diode $net $iterm antenna_diode_$diode_count]
      lappend added $diode
      dict set new [$diode getName] 1
      incr diode_count
      dict set touched $net_name $net
      dict lappend precaution $net_name $diode
    }
  }
  set guarded [expr {[llength $added] - $repaired}]

  # guard diodes on the long nets that this round routes again
  set kept [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $touched $name]} {
      if {![on_edge_pin $net]} {
        continue
      }
      dict set kept $name $net
    }
    if {$guard_length eq "" || [wire_length $net] < $guard_length} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master getName] eq "sg13g2_antennanp" || ![[$iterm getMTerm] hasDefaultAntennaModel]} {
        continue
      }
      if {[has_diode_near $net [pin_place $iterm]]} {
        continue
      }
      set diode_count [free_index antenna_diode_ $diode_count]
      set inst [add_diode $net $iterm antenna_diode_$diode_count]
      lappend added $inst
      dict set new [$inst getName] 1
      incr diode_count
      dict set touched $name $net
      dict unset kept $name
    }
  }
  # a sized-up driver's nets are routed again on their guides from before the
  # round, as the nets on ports and macro pins are, unless the round repairs
  # them, so that no new guide takes them on a detour
  dict for {name net} $resized_nets {
    if {![dict exists $touched $name]} {
      dict set kept $name $net
    }
  }
  incr diodes_added [llength $added]
  utl::info FLW 952 "round $round: [llength $added] diodes, $guarded of them guards within $guard_margin% on rerouted nets, [expr {[llength $added] - $repaired - $guarded}] on long rerouted nets, $resized drivers sized up"

  # only the new diodes move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  set worst 0
  foreach inst $added {
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    lassign [pin_place $iterm] x y
    set nearest 1e12
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp" || ![$other isInputSignal]} {
        continue
      }
      lassign [pin_place $other] other_x other_y
      set nearest [expr {min($nearest, abs($other_x - $x) + abs($other_y - $y))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  utl::info FLW 953 "round $round: farthest diode [format %.1f [microns $worst]] um from its nearest gate"

  set length_before [dict create]
  dict for {name net} $touched {
    dict set length_before $name [wire_length $net]
  }
  destroy_wires $touched
  global_route -end_incremental
  utl::info FLW 957 "round $round: global route done after [elapsed $round_start]"
  if {$keep_guides} {
    utl::info FLW 959 "round $round: saved guides put back on [restore_guides $saved_guides $touched] nets"
  }

  # Note that the incremental global route writes new guides for untouched
  # nets as well, so these nets can come out far longer: the partitions'
  # write data grew from 1.0 to 7.5 mm (run ant3).
  destroy_wires $kept
  utl::info FLW 954 "round $round: [dict size $touched] repaired nets and [dict size $kept] nets on ports and macro pins routed again"
  detailed_route -output_drc $::env(ANTENNA_RESULTS)/antenna_route_drc_$round.rpt -verbose 1

  if {$detour_length ne "" && $keep_guides} {
    set detoured [dict create]
    dict for {name diodes} $precaution {
      if {[dict exists $must_nets $name]} {
        continue
      }
      set net [dict get $touched $name]
      set before [dict get $length_before $name]
      set after [wire_length $net]
      if {$after > $detour_factor * $before && $after - $before >= $detour_length} {
        utl::info FLW 974 [format "round %d: %s came out %.1f um long, %.1f um before; its %d precaution diodes are taken out" $round $name $after $before [llength $diodes]]
        foreach diode $diodes {
          incr diodes_added -1
          odb::dbInst_destroy $diode
        }
        dict set detoured $name $net
        dict set ::no_precaution $name 1
      }
    }
    if {[dict size $detoured]} {
      destroy_wires $detoured
      dict for {name net} $detoured {
        restore_net_guides $saved_guides $net
      }
      detailed_route -output_drc $::env(ANTENNA_RESULTS)/antenna_route_drc_${round}_detour.rpt -verbose 1
      dict for {name net} $detoured {
        utl::info FLW 975 [format "round %d: %s routed again on its old guides, %.1f um" $round $name [wire_length $net]]
      }
    }
  }

  dict for {name net} $touched {
    dict set ::rerouted $name 1
  }
  dict for {name net} $kept {
    dict set ::rerouted $name 1
  }
  if {$electrical_margin ne ""} {
    extract_corners electrical
    set ::electrical_drivers [electrical_drivers $electrical_margin]
    slacks "round $round, sign-off's extraction"
  }

  set violations [repairable [violating_pins $report]]
  utl::info FLW 955 "round $round: [llength $violations] violating pins left, [llength $::over_limit] of them over the limit, [llength $::electrical_drivers] drivers to size up, after [elapsed $round_start]"
}
utl::info FLW 956 "$diodes_added diodes added, [llength $violations] violating pins left, [llength $::over_limit] of them over the limit, [llength $::electrical_drivers] drivers left to size up, after [elapsed $stage_start]"

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ANTENNA_RESULTS)/6_1_fill.odb
write_sdc $::env(ANTENNA_RESULTS)/6_1_fill.sdc

# timing and electrical limits on sign-off's extraction
extract_corners antenna_repair $::env(ANTENNA_RESULTS)/6_1_fill.odb
slacks "after, sign-off's extraction"
report_check_types -max_slew -max_capacitance -violators -scenes slow -digits 4 -no_line_splits
