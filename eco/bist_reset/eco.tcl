source $::env(FLOW_SETTINGS)
set ::script_dir [file dirname [file normalize [info script]]]
source [file join $::script_dir .. .. flow lib.tcl]
source [file join $::script_dir .. tdo_enable wires.tcl]
source [file join $::script_dir place.tcl]
set ::openroad [expr {[info exists ::env(ECO_OPENROAD)] && $::env(ECO_OPENROAD) ne "" ? $::env(ECO_OPENROAD) : "openroad"}]
set ::threads $::env(ECO_THREADS)
set results $::env(ECO_RESULTS)
set ::prefix $::env(ECO_PREFIX)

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

set wires_before [wire_state]
set length_before [total_length $wires_before]
set places_before [places]
step_done "read"

# cones of the new and changed registers in the resynthesized netlist
set cone_file $results/${::prefix}cone.txt
exec env CONE_NETLIST=$::env(ECO_NETLIST) CONE_REGISTERS=$::env(ECO_REGISTERS) CONE_SCOPE=$::env(ECO_SCOPE) \
  CONE_FILE=$cone_file FLOW_SETTINGS=$::env(FLOW_SETTINGS) \
  $::openroad -exit -no_init -threads 1 [file join $::script_dir cone.tcl] > $results/${::prefix}cone.log 2>@1
set registers {}
set gates {}
set leaves [dict create]
set scope_registers {}
set file [open $cone_file]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    register {
      lappend registers [lrange $line 1 end]
    }
    gate {
      lappend gates [lrange $line 1 end]
    }
    leaf {
      dict set leaves [lindex $line 1] [lrange $line 2 end]
    }
    scope {
      set scope_registers [lindex $line 1]
    }
  }
}
close $file

# registers of the scope that the new netlist no longer has, which must be
# exactly the ones the ECO removes
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}
set removed_registers {}
foreach inst [$block getInsts] {
  if {![sequential $inst]} {
    continue
  }
  set name [$inst getName]
  foreach scope_prefix $::env(ECO_SCOPE) {
    if {[string match ${scope_prefix}* $name] && $name ni $scope_registers} {
      lappend removed_registers $inst
    }
  }
}
# by name, since handles follow the session's memory
set removed_registers [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $removed_registers]
foreach inst $removed_registers {
  set expected 0
  foreach pattern $::env(ECO_REMOVED) {
    if {[string match $pattern [$inst getName]]} {
      set expected 1
    }
  }
  if {!$expected} {
    utl::error FLW 1060 "[$inst getName] is in the database and not in the new netlist, and is not listed to go"
  }
}
foreach pattern $::env(ECO_REMOVED) {
  if {![llength [lsearch -all -glob [lmap inst $removed_registers {$inst getName}] $pattern]]} {
    utl::error FLW 1061 "no register matching $pattern goes"
  }
}
utl::info FLW 1062 "[llength $removed_registers] registers go: [join [lmap inst $removed_registers {$inst getName}] {, }]"

# the reference register of each new one: a register of the database that
# shares its clock and reset in the netlist, by whose clock leaf and reset
# net it is connected and near which it is placed
proc reference_of {name} {
  foreach {pattern reference} $::env(ECO_REFERENCES) {
    if {[string match $pattern $name]} {
      set found {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $reference [$inst getName]] && [sequential $inst]} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        utl::error FLW 1063 "$reference, the reference of $name, matches [llength $found] registers"
      }
      return [lindex $found 0]
    }
  }
  utl::error FLW 1064 "no reference register given for $name"
}

# Netlist nets map to database nets: leaf nets to the outputs of the
# registers of the same names, the netlist's buffers to their inputs, which
# the flow's floorplan step removes as well, tie leaves to new tie cells and
# the rest to new nets.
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
set ::net_map [dict create]
set ::new_cells {}
set ::ties {}
proc new_net {} {
  set net [odb::dbNet_create [ord::get_db_block] [free_net_name ${::prefix}net_]]
  return $net
}
proc database_net {name} {
  set name [resolve $name]
  if {[dict exists $::net_map $name]} {
    return [dict get $::net_map $name]
  }
  set block [ord::get_db_block]
  if {[dict exists $::leaves $name]} {
    set leaf [dict get $::leaves $name]
    switch [lindex $leaf 0] {
      register {
        lassign $leaf - driver pin
        set inst [$block findInst $driver]
        if {$inst eq "NULL"} {
          utl::error FLW 1026 "register $driver of the netlist is not in the database"
        }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [new_net]
          $iterm connect $net
        }
      }
      port {
        # behind the input buffer that the flow puts on every port
        set bterm [$block findBTerm [lindex $leaf 1]]
        if {$bterm eq "NULL"} {
          utl::error FLW 1065 "port [lindex $leaf 1] of the netlist is not in the database"
        }
        set net [$bterm getNet]
        set inputs [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]] ? $iterm : ""}}] ""]
        if {[llength $inputs] == 1 && [string match "sg13g2_buf_*" [[[[lindex $inputs 0] getInst] getMaster] getName]]} {
          set net [[[lindex $inputs 0] getInst] findITerm X]
          set net [$net getNet]
        } else {
          utl::error FLW 1074 "port [lindex $leaf 1] does not drive a lone input buffer in the database"
        }
      }
      tie {
        lassign $leaf - master pin
        set index [free_index ${::prefix}tie_ 0]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${::prefix}tie_$index]
        set net [new_net]
        [$tie findITerm $pin] connect $net
        lappend ::new_cells $tie
        lappend ::ties $tie
      }
    }
  } else {
    set net [new_net]
  }
  dict set ::net_map $name $net
  return $net
}

# The registers that go leave first, so that their clock and reset nets have
# room for the new ones.
set removed_cells {}
set candidates {}
foreach inst $removed_registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend candidates [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  lappend removed_cells "[$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}

# registers first, so that each cone can reach the new ones as leaves
set changed_registers {}
set new_registers {}
set old_nets {}
set changed_nets {}
set clock_pins {CLK GATE}
set async_pins {RESET_B SET_B}
foreach register $registers {
  lassign $register name master pins controls
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend changed_registers $inst
    continue
  }
  set reference [reference_of $name]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net_name source} $controls {
    set reference_iterm [$reference findITerm $pin]
    if {$reference_iterm eq "NULL" || [$reference_iterm getNet] eq "NULL"} {
      utl::error FLW 1067 "$name takes $pin from its reference [$reference getName], which has none"
    }
    # a tied pin in the netlist must be tied in the reference too, and a driven one driven
    set netlist_tie [expr {[lindex $source 0] eq "cell" && [string match "sg13g2_tie*" [lindex $source 2]]}]
    set driver [driver_of [$reference_iterm getNet]]
    set database_tie [expr {$driver ne "" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]}]
    if {$netlist_tie != $database_tie} {
      utl::error FLW 1073 "$name: $pin is [expr {$netlist_tie ? "tied" : "driven"}] in the netlist ($source), but [$reference getName]'s is [expr {$database_tie ? "tied" : "driven"}] in the database"
    }
    set net [net_with_room [$reference_iterm getNet] $reference [expr {$pin in $clock_pins}]]
    [$inst findITerm $pin] connect $net
    lappend changed_nets $net
  }
  lappend new_registers $inst
  lappend ::new_cells $inst
  utl::info FLW 1068 "$name ($master) joins the clock and reset nets of [$reference getName]"
}
foreach register $registers {
  lassign $register name master pins controls
  set inst [$block findInst $name]
  foreach {pin net_name} $pins {
    if {$pin in $clock_pins || $pin in $async_pins} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1069 "$name has no pin $pin in the database"
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect [database_net $net_name]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1047 "pin [[$iterm getMTerm] getName] of $name is left open"
    }
  }
}

# the cones' gates
set gate_cells [dict create]
foreach gate [lsort -index 0 $gates] {
  lassign $gate name master pins
  if {[string match "sg13g2_buf_*" $master]} {
    continue
  }
  set index [free_index ${::prefix} 0]
  set inst [odb::dbInst_create $block [$db findMaster $master] ${::prefix}$index]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [database_net $net_name]
  }
  dict set gate_cells $name $inst
  lappend ::new_cells $inst
}
step_done "netlist"

# Dead logic: every gate left driving nothing on the old data nets of the
# changed registers and behind the removed ones; an antenna diode on a net
# that dies goes with it.
lappend candidates {*}[lmap net $old_nets {$net getName}]
set new_net_names [lmap net [dict values $::net_map] {$net getName}]
set dead_nets {}
set touched {}
while {[llength $candidates]} {
  set name [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || $name in $new_net_names} {
    continue
  }
  if {[loads $net] > 0 || [$net getSigType] in {POWER GROUND}} {
    lappend touched $name
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[sequential $inst] || [$master isBlock] || [lsearch -exact $::new_cells $inst] >= 0} {
      lappend touched $name
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
        lappend candidates [[$iterm getNet] getName]
      }
    }
    lappend removed_cells "[$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend removed_cells "[$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
  }
  lappend dead_nets $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  odb::dbNet_destroy $net
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend changed_nets $net
  }
}
utl::info FLW 1070 "[llength $removed_cells] cells go: [join $removed_cells {, }]"
utl::info FLW 1071 "[llength $dead_nets] nets go: [join $dead_nets {, }]"
step_done "dead logic"

# A net that the cones take over the kit's fanout of 8 gets a buffer beside
# the new cells, which drives the new loads and the old ones nearest them.
set relief_nets {}
foreach net [concat [dict values $::net_map] $changed_nets] {
  if {[string match "${::prefix}net_*" [$net getName]] || [loads $net] <= 8 || [lsearch -exact $relief_nets $net] >= 0} {
    continue
  }
  set added {}
  set old {}
  lassign [center [reference_of [[lindex $new_registers 0] getName]]] near_x near_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match "sg13g2_antenna*" [[$inst getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $::new_cells $inst] >= 0} {
      lappend added $iterm
    } else {
      lassign [$inst getLocation] x y
      lappend old [list [expr {abs($x - $near_x) + abs($y - $near_y)}] [$inst getName] $iterm]
    }
  }
  set moved [expr {max(0, [loads $net] - 7 - [llength $added])}]
  set old [lsort -integer -index 0 [lsort -index 1 $old]]
  set index [free_index ${::prefix} 0]
  set relief [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] ${::prefix}$index]
  set relief_net [new_net]
  [$relief findITerm A] connect $net
  [$relief findITerm X] connect $relief_net
  foreach iterm [concat $added [lmap item [lrange $old 0 [expr {$moved - 1}]] {lindex $item 2}]] {
    $iterm disconnect
    $iterm connect $relief_net
  }
  dict set ::net_map relief_[$net getName] $relief_net
  lappend ::new_cells $relief
  lappend relief_nets $net
  if {[lsearch -exact $changed_nets $net] < 0} {
    lappend changed_nets $net
  }
  utl::info FLW 1053 "[$net getName] over the fanout limit: [$relief getName] drives [llength $added] new and $moved old loads, [loads $net] loads left"
}

set new_nets {}
dict for {name net} $::net_map {
  if {[string match "${::prefix}net_*" [$net getName]]} {
    lappend new_nets $net
  } else {
    lappend changed_nets $net
  }
}
proc by_name {nets} {
  return [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]
}
set changed_nets [by_name $changed_nets]
set new_nets [by_name $new_nets]
utl::info FLW 1027 "[llength $::new_cells] cells added: [join [lmap inst $::new_cells {expr {"[$inst getName] ([[$inst getMaster] getName])"}}] {, }]"
utl::info FLW 1028 "[llength $new_nets] new nets, [llength $changed_nets] nets change pins: [join [lmap net $changed_nets {$net getName}] {, }]"

# Each new cell goes on fill beside the cells it is wired to: a register by
# its reference, a gate, buffer or tie cell by a cell that it feeds.
set ::pin_layer_shapes [pin_layer_shapes]
set removed_fill {}
set placed {}
foreach inst $new_registers {
  lassign [center [reference_of [$inst getName]]] target_x target_y
  lappend removed_fill {*}[place_on_fill $inst $target_x $target_y]
  lappend placed $inst
}
# gates from the registers backwards, each by the placed cell that it feeds
set waiting [lsearch -all -inline -not -exact [lmap inst $::new_cells {expr {[lsearch -exact $placed $inst] < 0 ? $inst : ""}}] ""]
while {[llength $waiting]} {
  set progress 0
  foreach inst $waiting {
    set target ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        if {[$load isInputSignal] && ([lsearch -exact $placed $other] >= 0 || [lsearch -exact $::new_cells $other] < 0)} {
          set target $other
          break
        }
      }
    }
    if {$target eq ""} {
      continue
    }
    lassign [center $target] target_x target_y
    lappend removed_fill {*}[place_on_fill $inst $target_x $target_y]
    lappend placed $inst
    set waiting [lsearch -all -inline -not -exact $waiting $inst]
    set progress 1
  }
  if {!$progress} {
    utl::error FLW 1072 "[llength $waiting] new cells feed no placed cell: [join [lmap inst $waiting {$inst getName}] {, }]"
  }
}
legalize $::new_cells
step_done "placement"

# Routing: the new nets and the nets that change pins lose their wires and
# are routed in a scratch session, read from the patched DEF, where every
# other signal net is special wiring; their wires are then encoded here again.
set routed_nets [route_nets [concat $new_nets $changed_nets] ${::prefix}route]
step_done "routing"

set antenna_report $results/${::prefix}antenna.rpt
set violations [antenna_pins $routed_nets $antenna_report]
utl::info FLW 1037 "[llength $violations] gates over the antenna limit on the routed nets"
if {[llength $violations]} {
  set ::pin_layer_shapes [pin_layer_shapes]
  set diodes {}
  set repaired {}
  foreach violation $violations {
    lassign $violation net inst_name pin
    set index [free_index ${::prefix}diode_ 0]
    set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] ${::prefix}diode_$index]
    [$diode findITerm A] connect $net
    lassign [center [$block findInst $inst_name]] target_x target_y
    lappend removed_fill {*}[place_on_fill $diode $target_x $target_y]
    lappend diodes $diode
    lappend ::new_cells $diode
    lappend repaired $net
  }
  legalize $diodes
  lappend routed_nets {*}[route_nets [by_name $repaired] ${::prefix}antenna_route]
  set routed_nets [by_name $routed_nets]
  set violations [antenna_pins $routed_nets $antenna_report]
  utl::info FLW 1048 "[llength $diodes] diodes added, [llength $violations] gates over the limit left"
}
set antenna_violations [llength $violations]
step_done "antennas"

# timing and electrical limits of the new and changed registers, with
# sign-off's extraction of the routed database
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
write_db $results/${::prefix}routed.odb
exec env EXTRACT_DESIGN=$results/${::prefix}routed.odb EXTRACT_RULES=$::env(RCX_RULES) EXTRACT_PREFIX=$results/${::prefix}rc \
  $::openroad -exit -no_init -threads 1 $::env(ECO_EXTRACT_TCL) > $results/${::prefix}extract.log 2>@1
file delete $results/${::prefix}routed.odb
read_spef -corner slow $results/${::prefix}rc_slow.spef
read_spef -corner fast $results/${::prefix}rc_fast.spef

set failures 0
foreach inst [concat $new_registers $changed_registers] {
  set name [$inst getName]
  foreach {kind paths} [list "to $name" [list -to [get_pins $name/D]] "from $name" [list -from [get_pins $name/CLK]]] {
    foreach delay {max min} {
      foreach corner {slow fast} {
        foreach end [find_timing_paths {*}$paths -path_delay $delay -scene $corner -group_path_count 1] {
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
}
set limits_report $results/${::prefix}limits.rpt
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
set electrical 0
foreach line [split $limits_text "\n"] {
  if {[lindex $line 0] in $checked_pins && [string match "*VIOLATED*" $line]} {
    utl::warn FLW 1039 "limit missed: $line"
    incr electrical
  }
}
utl::info FLW 1040 "$failures paths of the new and changed registers miss setup or hold, $electrical pins of the routed nets miss a slew, capacitance or fanout limit"
step_done "timing"

# Fill the gaps, and the figures. The new fill cells get names of their own,
# so that none takes the name of a removed fill cell of another size.
filler_placement -prefix ${::prefix}fill_ $::env(FILL_CELLS)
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
    if {[lindex $place 0] in $::env(FILL_CELLS)} {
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
utl::info FLW 1042 "cells: $added added ($added_fill of them fill), $removed removed (fill: [llength $removed_fill], logic: [llength $removed_cells]), $moved moved"
utl::info FLW 1043 "nets: [llength $rerouted] with new or changed wires, [llength $dead_nets] gone, [llength $unexpected] others changed"
utl::info FLW 1044 [format "routed signal wire: %.1f um before, %.1f um after (%+.1f um)" $length_before $length_after [expr {$length_after - $length_before}]]
step_done "fill"
if {$moved || [llength $unexpected] || $failures || $electrical || $antenna_violations} {
  utl::error FLW 1045 "the stage missed: $moved cells moved, [llength $unexpected] held nets changed, $failures paths, $electrical limits, $antenna_violations antenna violations"
}

# the new cells and the routed nets, for the pictures
set file [open $results/${::prefix}changes.txt w]
foreach inst $::new_cells {
  puts $file [list cell [$inst getName]]
}
foreach net $routed_nets {
  puts $file [list net [$net getName]]
}
close $file

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
step_done "write"
utl::info FLW 1046 "steps (s): $::step_times"
