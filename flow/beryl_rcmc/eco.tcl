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
      insert_buffer -buffer_cell $cell -net [$net getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name partition_out_buf_$count -net_name partition_out_net_$count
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

# slew, capacitance and fanout first
if {[info exists ::env(ECO_DESIGN_MARGIN)] && $::env(ECO_DESIGN_MARGIN) ne ""} {
  repair_design -cap_margin $::env(ECO_DESIGN_MARGIN) -slew_margin $::env(ECO_DESIGN_MARGIN)
} else {
  repair_design
}

# hold delay cells on setup-critical paths (the AXI write data into the
# register readback) become buffers
swap_critical_delay_cells

# setup and hold at both corners. The round routes every port and partition
# net again, which moved hold by up to 0.055 ns (run csa2: +0.030 ns after
# repair, -0.025 ns in the next round's extraction), so hold gets 0.1 ns
repair_timing -setup -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.1 -match_cell_footprint
slacks "after repair"
