# slew, capacitance and fanout first, then setup and hold at both corners
repair_design

# hold delay cells on setup-critical paths (the AXI write data into the
# register readback) become buffers
swap_critical_delay_cells

repair_timing -setup -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.03 -match_cell_footprint
slacks "after repair"
