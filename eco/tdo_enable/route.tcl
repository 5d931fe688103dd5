source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] wires.tcl]
set start [clock milliseconds]

# the patched design from DEF: read from the database, the held nets made
# special stopped the detailed router
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
utl::info FLW 1011 [format "design read in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# every signal net but the ones to route keeps its wires as fixed metal
set file [open $::env(ROUTE_NETS)]
set routed [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set routed $name 1
}
close $file
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  hold_net $net
  incr held
}
foreach name [dict keys $routed] {
  if {[$block findNet $name] eq "NULL"} {
    error "net $name to route is not in $::env(ROUTE_DEF)"
  }
}
utl::info FLW 1012 [format "%d nets held as special wiring, %d to route, after %.1f s" $held [dict size $routed] \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

# the flow's layers and global-route adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(ROUTE_LAYERS_TCL)
global_route -verbose
utl::info FLW 1013 [format "global route done after %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
# A few nets converge in a few passes; one that does not is left to the
# stage, which stops on the markers, rather than to 64 passes of the router.
detailed_route -output_drc $::env(ROUTE_DRC) -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)
utl::info FLW 1014 [format "detailed route done after %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# the routed nets' wiring, with the geometry of any block via they use
set lines_of [dict create]
set all_lines {}
foreach name [lsort [dict keys $routed]] {
  set lines [decode_wire [$block findNet $name]]
  if {![llength $lines]} {
    error "net $name came out of the router without wires"
  }
  dict set lines_of $name $lines
  lappend all_lines {*}$lines
}
set file [open $::env(ROUTE_WIRES) w]
puts $file [list vias [block_vias $all_lines]]
dict for {name lines} $lines_of {
  puts $file [list net $name $lines]
}
close $file
