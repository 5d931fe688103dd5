source [file join [file dirname [info script]] .. lib.tcl]

# Each partition drives its outputs through sg13g2_buf_1 port buffers, sized
# for the partition's 20 fF output load. Up the channels at the top, such a
# net reached 9.65 ns of slew at the slow corner (run grid_eco2), and
# repair_design does not split a net that a macro pin drives. A partition
# output net with a load slew over max_slew ns gets a buffer beside its pin,
# just outside the partition's keep-out.
proc buffer_partition_outputs {max_slew cell} {
  set count 0
  foreach partition [[ord::get_db_block] getInsts] {
    if {[[$partition getMaster] getName] ne "rcmc_partition"} {
      continue
    }
    set outline [$partition getBBox]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set worst 0
      foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $max_slew} {
        continue
      }
      # the pin's nearest edge of the partition, and 3.78 um beyond it
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set step [ord::microns_to_dbu 3.78]
      set edges [list \
        [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $step}]] \
        [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $step}]] \
        [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $step}] $y] \
        [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $step}] $y]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
      set index [free_index partition_out_buf_ $count]
      insert_buffer -buffer_cell $cell -net [$net getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name partition_out_buf_$index -net_name partition_out_net_$index
      incr count
    }
  }
  utl::info FLW 945 "$count partition output nets with a load slew over $max_slew ns buffered beside their pins"
}

# Run grid_eco3 buffered the partition outputs whose load slew was over
# 1.5 ns (ECO_OUTPUT_SLEW) and repaired slew and capacitance with the flow's
# 25% margins (ECO_DESIGN_MARGIN), for the 28 slew and 48 capacitance misses
# of run grid_eco2. Its incremental reroute made new long wires and a setup
# miss of -1.105 ns (runs/eco_rounds.rst), so both are off unless set.
if {[info exists ::env(ECO_OUTPUT_SLEW)] && $::env(ECO_OUTPUT_SLEW) ne ""} {
  buffer_partition_outputs $::env(ECO_OUTPUT_SLEW) sg13g2_buf_8
}

# late port registers change leaves, now with sign-off's parasitics, which
# the tree's estimate missed on one leaf in run grid_eco2
balance_port_registers core_clk 0.3

# With sign-off's parasitics read, repair_design counts a net over its
# capacitance or slew limit as mended without a change, because it cannot
# estimate the wires of a split annotated net (run csa2: four fill-data nets
# of about 1 mm at 0.78 fF/um, up to 778 fF against 600). Each such net gets
# a buffer halfway to its farthest load, which takes the loads beyond that
# point, and a diode beside it for the wire that now ends at its input.
proc split_overloaded_nets {cell} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  with_output_to_variable report {
    report_check_types -max_capacitance -max_slew -violators
  }
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin]} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  set count 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      utl::warn FLW 948 "$name: no cell drives it, so it is left for repair_design"
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    set far 0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
      if {abs($x - $x0) + abs($y - $y0) == $far} {
        lassign [list $x $y] far_x far_y
      }
    }
    set mid_x [expr {($x0 + $far_x) / 2}]
    set mid_y [expr {($y0 + $far_y) / 2}]
    set beyond {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      if {abs($x - $x0) + abs($y - $y0) > $far / 2} {
        lappend beyond [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    set index [free_index split_buffer_ $count]
    insert_buffer -buffer_cell $cell -net $name -load_pins $beyond \
      -location [list [ord::dbu_to_microns $mid_x] [ord::dbu_to_microns $mid_y]] \
      -buffer_name split_buffer_$index -net_name split_net_$index
    set guard [odb::dbInst_create $block $diode split_diode_[free_index split_diode_ $index]]
    [$guard findITerm A] connect $net
    $guard setLocation $mid_x $mid_y
    $guard setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 949 "$count nets over their capacitance or slew limit split halfway"
}
split_overloaded_nets sg13g2_buf_8

# slew, capacitance and fanout first
if {[info exists ::env(ECO_DESIGN_MARGIN)] && $::env(ECO_DESIGN_MARGIN) ne ""} {
  repair_design_signoff_fanout -cap_margin $::env(ECO_DESIGN_MARGIN) -slew_margin $::env(ECO_DESIGN_MARGIN)
} else {
  repair_design_signoff_fanout
}

# hold delay cells on setup-critical paths (the AXI write data into the
# register readback) become buffers
swap_critical_delay_cells

# setup and hold at both corners
repair_timing -setup -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.03 -match_cell_footprint
slacks "after repair"
