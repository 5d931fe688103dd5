# Clock leaves whose registers lie far from their buffer get a buffer at
# those registers' centroid. The tree builder gave leaves of
# u_capture_bank1's gated clock registers 390 to 650 um from their buffer,
# and four of them had 241 ps of clock slew at the typical corner against
# 150 (run base_eco). Only leaf nets are split, so that no trunk gains delay.
proc buffer_far_clock_sinks {max_um cell} {
  set limit [ord::microns_to_dbu $max_um]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_*leaf*" [$net getName]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set far {}
    set sinks 0
    set sx 0
    set sy 0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      incr sinks
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far $pin
        incr sx $x
        incr sy $y
      }
    }
    if {![llength $far]} {
      continue
    }
    set x [ord::dbu_to_microns [expr {$sx / [llength $far]}]]
    set y [ord::dbu_to_microns [expr {$sy / [llength $far]}]]
    set pins $far
    utl::info FLW 944 "[llength $far] of $sinks sinks of [$net getName] lie over $max_um um from [$driver getName]: a $cell at ($x, $y) drives them"
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins -location [list $x $y] -buffer_name clkfar_$count -net_name clkfar_net_$count
    incr count
  }
  return $count
}
buffer_far_clock_sinks 300 sg13g2_buf_8

# slew, capacitance and fanout first
repair_design

# hold delay cells on setup-critical paths (port inputs and the BIST data
# fanout) become buffers
swap_critical_delay_cells

# setup and hold at both corners
repair_timing -setup -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.03 -match_cell_footprint
slacks "after repair"
