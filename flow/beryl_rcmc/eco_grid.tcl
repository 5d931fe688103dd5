# Grid ECO on the top's final database: the channel straps of
# flow/beryl_rcmc/channel_straps.tcl, added to a routed database whose grid
# was built without them. Nothing else is touched: the straps lie in the
# channels, where no cell stands, clear of every supply shape there. Both
# rails must then pass check_power_grid.
source $::env(FLOW_SETTINGS)
read_db $::env(ECO_DESIGN)
source [file join [file dirname [info script]] channel_straps.tcl]
set added [channel_straps]
utl::info FLW 941 "$added channel straps added"
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net fails check_power_grid after the channel straps"
  }
}
write_db $::env(ECO_RESULTS)/6_final.odb
write_def $::env(ECO_RESULTS)/6_final.def
