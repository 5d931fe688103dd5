source $::env(FLOW_SETTINGS)

# both corners, each with its own parasitics
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)

# sign-off's parasitics when a sign-off run has left them, else the flow's
# own extraction, which has one set of rules, for both corners
set slow_spef $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
set fast_spef $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
if {[file exists $slow_spef] && [file exists $fast_spef]} {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
} else {
  utl::warn FLW 940 "no sign-off parasitics in $::env(ECO_PARASITICS), so both corners take the flow's extraction"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(ECO_RESULTS)/eco_input.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc slacks {label} {
  foreach corner {slow fast} {
    utl::info FLW 941 [format "%s, %s: setup WNS %.3f TNS %.3f, hold WNS %.3f" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
}

# each net's pins, with their cells' masters and places, and each cell's
# master, to find what the edits touch; a resized cell moves its pin shapes
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

proc masters {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

# the flow's routing layers, layer adjustments and incremental-route settings
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(ECO_ROUTE_TCL)

# repair_design counts an antenna diode's pin as fanout, while sign-off counts
# it as capacitance alone (its check of the kit's fanout limit of 8 reads the
# gates only). On the development ECO of release 1.1 the detailed route
# stage's ten diodes on the BIST write data (six gates) made the repair split
# that net with an sg13g2_buf_1, which sign-off read at -1.551 ns
# (runs/input_diodes.rst). Where the diodes alone take a net over the limit,
# they leave the net for the repair and join it again after; the repair then
# reads about 1.1 fF less on such a net for each diode, and sign-off's
# electrical check reads their load. With -placement, the repair reads the
# placement's estimate of every wire, made once the diodes are off (made
# before, the estimate stops the repair with EST-0104).
# The nets whose diodes left and joined again are routed again: in the
# release run of commit a944105 the top's second round changed no other net
# and so routed nothing, and sign-off's extraction then read five such nets
# as open (partial parasitics), where it had passed the round's input.
set ::diode_fanout_nets {}
proc repair_design_signoff_fanout {args} {
  set estimate [expr {[lindex $args 0] eq "-placement"}]
  if {$estimate} {
    set args [lrange $args 1 end]
  }
  set limit 8
  set off {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set diodes {}
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes $iterm
      } else {
        incr loads
      }
    }
    if {[llength $diodes] && $loads <= $limit && $loads + [llength $diodes] > $limit} {
      foreach iterm $diodes {
        lappend off [list $iterm $net]
        $iterm disconnect
      }
      lappend ::diode_fanout_nets [$net getName]
    }
  }
  utl::info FLW 968 "[llength $off] diodes leave their nets for repair_design, which would count them as fanout"
  if {$estimate} {
    estimate_parasitics -placement
  }
  repair_design {*}$args
  foreach pair $off {
    lassign $pair iterm net
    $iterm connect $net
  }
}

# Hold delay cells that routing left on setup-critical paths become plain
# buffers, because repair_timing neither removes nor shrinks them, and hold is
# repaired again after. They are swapped rather than removed, which the
# incremental global route can't follow.
proc swap_critical_delay_cells {} {
  set critical 0
  foreach cell [get_cells -filter "ref_name =~ sg13g2_dlygate*"] {
    if {[get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max] < 0} {
      replace_cell $cell sg13g2_buf_4
      incr critical
    }
  }
  utl::info FLW 943 "$critical hold delay cells on setup-critical paths made buffers"
}

slacks "before"
remove_fillers
set pins_before [net_pins]
set masters_before [masters]
global_route -start_incremental

source $::env(ECO_SCRIPT)

# only new and resized cells move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again.
# So do nets on a port or a macro pin, because the detailed router reads the
# short jogs of their pin access back as non-orthogonal wires (DRT-1010).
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

# With ECO_REROUTE = all, every signal net loses its wires and is routed
# again from its guides: an incremental detailed route on the routed
# partition stalled at 137,000 markers in its first pass (runs/routing_round.rst).
set reroute_all [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"}]
set touched 0
set pins_after [net_pins]
# A round whose repair changed no net leaves the routed wiring as it is: at
# the top, routing the port and partition nets again alone stalled the
# detailed router at 615 markers (run csa)
set changed 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    incr changed
  }
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    incr changed
  }
}
foreach name $::diode_fanout_nets {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} {
    incr changed
  }
}
set route_again [expr {$reroute_all || $changed > 0}]
utl::info FLW 946 "$changed nets changed by the repair"
foreach net [expr {$route_again ? [[ord::get_db_block] getNets] : {}}] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {!$reroute_all && [dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name] && ![on_edge_pin $net]
      && [lsearch -exact $::diode_fanout_nets $name] < 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 942 "$touched nets routed again"
global_route -end_incremental

# With every wire gone, antennas are repaired on the global routes first
# (jumpers, then diodes), with a margin, so that the detailed router places
# their wires from the start: diodes added after detailed routing at the top
# left 1,011 markers after nine passes (run base). At the top this repair's
# reroute after its 597 diodes ran in maze routing for over 15 minutes, with
# and without -allow_congestion, and was stopped (run grid_eco), so the top
# leaves ECO_ANTENNA_MARGIN empty.
if {$reroute_all && [info exists ::env(ECO_ANTENNA_MARGIN)] && $::env(ECO_ANTENNA_MARGIN) ne ""} {
  repair_antennas -iterations 5 -ratio_margin $::env(ECO_ANTENNA_MARGIN) -allow_congestion
}
# ECO_DROUTE_END_ITER, when set, ends the detailed router after that many
# passes, so that a round that does not converge ends with its markers in
# the report instead of running on (run csa: 615 markers after seven passes)
set route_limit {}
if {[info exists ::env(ECO_DROUTE_END_ITER)] && $::env(ECO_DROUTE_END_ITER) ne ""} {
  set route_limit [list -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
}
if {$route_again} {
  detailed_route -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt -verbose 1 {*}$route_limit
} else {
  utl::info FLW 947 "no net changed: the routed wiring stands"
}

# long nets routed again can break the antenna rule: up to ECO_ANTENNA_ROUNDS
# rounds of diodes and detailed routing (3 unless set), each while the repair
# finds a net to mend. A level's ECO script may give its own round as
# antenna_round, which returns the number of diodes it placed (the
# partition's, with its ratio margin, flow/rcmc_partition/antenna_margin.tcl).
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] && $::env(ECO_ANTENNA_ROUNDS) ne "" ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
set antenna_repair [expr {[info commands ::antenna_round] ne "" ? "::antenna_round" : "repair_antennas"}]
for {set round 0} {$route_again && $round < $antenna_rounds && [$antenna_repair]} {incr round} {
  detailed_route -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt -verbose 1 {*}$route_limit
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
