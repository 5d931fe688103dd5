source [file join [file dirname [info script]] .. lib.tcl]
source [file join [file dirname [info script]] long_net_diodes.tcl]

# Timing repair at global route adds hold and wire buffers after the diodes
# went in, and those new inputs on long nets failed the rule in run csa2
# (38 nets, most at hold buffers on ports and at SRAM pins). They get their
# diodes here, and the changed nets are routed again.
global_route -start_incremental
if {[add_long_net_diodes 1] > 0} {
  global_connect
  detailed_placement
  check_placement
}
global_route -end_incremental
