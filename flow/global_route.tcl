# Metal2 holds most pin escapes and is kept light to speed detailed routing,
# but less so than on a flat block, because Metal5 runs east to west and
# Metal2 and Metal4 carry every vertical wire; Metal3 keeps enough tracks for
# the port band's buses to the banks
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# The flow's incremental global routes after repair stop the run on any
# overflow (GRT-0232): one hold buffer legalized into a zero-capacity corner
# beside a bank left three overflows of one track, after 17 minutes of
# congestion iterations. Those routes are let through with a bounded number
# of iterations, as the first route is; the detailed router clears the rest.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      if {"-allow_congestion" ni $args} {
        lappend args -allow_congestion
      }
      if {"-congestion_iterations" ni $args} {
        lappend args -congestion_iterations 10
      }
    }
    uplevel 1 [list ::flow_global_route {*}$args]
  }
}
