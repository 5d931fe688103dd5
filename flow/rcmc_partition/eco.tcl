# no clock leaf is split here: the flow's tree passes the clock slew check
# (run csa)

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

# setup and hold at both corners
repair_timing -setup -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.03 -match_cell_footprint
slacks "after repair"

# the input diodes stay on their ports' nets (flow/rcmc_partition/port_diodes.tcl)
source [file join [file dirname [info script]] port_diodes.tcl]
port_diodes_connect
