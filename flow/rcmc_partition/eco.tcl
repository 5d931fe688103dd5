# Leaves of the clock tree whose buffer stands far from its flops get a clock
# buffer at their flops' centre. The tree builder left the leaf buffers of
# u_capture_bank1's gated clock beside each other, five of them 399 to 652 um
# from their flops, and sign-off read up to 194 ps of clock slew at the
# typical corner on four of their flops, against 150 (release run of commit
# a944105, runs/input_diodes.rst).
# A leaf whose driver is over clock_leaf_reach um from its sinks' centre is
# buffered. In release 1.0's tree the same leaves stood 299 to 351 um from
# their flops, and sign-off read 98 ps at most.
set ::clock_leaf_reach 300
# A second ECO round finds the nets from the old leaf drivers to the buffers
# that the first round placed, one sink each and as far as before; buffering
# them again would put a second buffer beside the first (seen in the
# development ECO of release 1.1's second round: five such buffers, 421 to
# 674 um). A net whose only sinks are buffers of this procedure is left as it
# is, and a round's buffers are numbered after the ones already placed.
proc buffer_far_clock_leaves {cell reach} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "clock_leaf_buffer_*" [$inst getName]]} {
      incr count
    }
  }
  set first $count
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]]} {
      continue
    }
    set placed_here 1
    foreach load $loads {
      if {![string match "clock_leaf_buffer_*" [[$load getInst] getName]]} {
        set placed_here 0
      }
    }
    if {$placed_here} {
      utl::info FLW 971 "[$net getName]: drives only clock leaf buffers of an earlier round, left as it is"
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    set distance [ord::dbu_to_microns [expr {abs($centre_x - $x0) + abs($centre_y - $y0)}]]
    if {$distance <= $reach} {
      continue
    }
    set pins {}
    foreach load $loads {
      lappend pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    set name [$net getName]
    insert_buffer -buffer_cell $cell -net $name -load_pins $pins \
      -location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]] \
      -buffer_name clock_leaf_buffer_$count -net_name clock_leaf_net_$count
    foreach leaf [$block getNets] {
      if {[string match "clock_leaf_net_${count}*" [$leaf getName]]} {
        $leaf setSigType CLOCK
      }
    }
    utl::info FLW 969 [format "%s: driver %.0f um from its %d sinks' centre, buffered there" $name $distance [llength $loads]]
    incr count
  }
  utl::info FLW 970 "[expr {$count - $first}] clock leaves buffered at their sinks"
}
buffer_far_clock_leaves sg13g2_buf_16 $::clock_leaf_reach

# diodes beside the gates within their antenna margin, ahead of the repair,
# which then sees their load (flow/rcmc_partition/antenna_margin.tcl)
source [file join [file dirname [info script]] antenna_margin.tcl]
margin_diodes

# Slew, capacitance and fanout first, on the placement's estimate of every
# wire, since on sign-off's parasitics the nets that the repair makes read no
# wire at all, and with fanout counted as sign-off counts it (diodes left
# out, flow/eco.tcl): a fanout split of the BIST write data (six gates and
# ten of the detailed route stage's diodes, over 1.6 mm) got sg13g2_buf_1
# drivers, which sign-off read at -1.279 ns and -1.551 ns (development runs
# of release 1.1, runs/input_diodes.rst). The timing repair after it reads
# sign-off's parasitics again.
repair_design_signoff_fanout -placement
if {[file exists $::slow_spef] && [file exists $::fast_spef]} {
  read_spef -corner slow $::slow_spef
  read_spef -corner fast $::fast_spef
} else {
  read_spef -corner slow $::spef
  read_spef -corner fast $::spef
}

# hold delay cells on setup-critical paths (port inputs and the BIST data
# fanout) become buffers
swap_critical_delay_cells

# setup and hold at both corners. Setup keeps a margin of 0.05 ns, for the
# nets that the round makes or routes again, whose wires sign-off's parasitics
# of the round's input do not have; buffer removal is left out, since with
# the margin it stopped the repair with GRT-0703. In the development ECO of
# release 1.1 with the clock leaves buffered, sign-off still read -0.011 ns
# on an SRAM read into u_capture_bank1 (q[16]), with and without the margin:
# the route after the repair gave one of its nets 28 fF more wire
# (runs/release_1_1.rst).
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint -skip_buffer_removal
repair_timing -hold -hold_margin 0.03 -match_cell_footprint
slacks "after repair"

# the input diodes stay on their ports' nets (flow/rcmc_partition/port_diodes.tcl)
source [file join [file dirname [info script]] port_diodes.tcl]
port_diodes_connect
