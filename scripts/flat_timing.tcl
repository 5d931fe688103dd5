set corner $::env(FLAT_CORNER)
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set partition_spef [expr {[info exists ::env(FLAT_PARTITION_SPEF)] ? $::env(FLAT_PARTITION_SPEF) : ""}]
set failures 0

proc report {target value passed} {
  puts [format "%-36s  %-44s  %s" $target $value [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    incr ::failures
  }
}

proc stop {target reason} {
  report $target $reason 0
  exit 1
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

foreach path [list $::env(FLOW_SETTINGS) $::env(FLAT_SDC) $top_netlist $partition_netlist {*}$top_spef {*}$partition_spef] {
  if {![file isfile $path]} {
    stop "$mode $corner inputs" "$path missing"
  }
}
if {($top_spef eq "") != ($partition_spef eq "")} {
  stop "$mode $corner parasitics" "give both levels' SPEF or neither"
}

# one corner a session, so that generated clocks and latencies are not mixed between corners
source $::env(FLOW_SETTINGS)
set libraries $::env([string toupper $corner]_LIB_FILES)
foreach library $libraries {
  read_liberty $library
}

read_verilog $partition_netlist
read_verilog $top_netlist
link_design beryl_rcmc
set partitions [get_cells -filter "ref_name == rcmc_partition"]
if {![llength $partitions]} {
  stop "$mode $corner link" "no instance of rcmc_partition in $top_netlist"
}

# parasitics, each partition's under its own instance
proc read_parasitics {file args} {
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  if {![info exists divider]} {
    stop "$::mode $::corner parasitics" "no *DIVIDER in $file"
  }
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

if {$top_spef ne ""} {
  read_parasitics $top_spef
  foreach instance $partitions {
    read_parasitics $partition_spef -path [get_full_name $instance]
  }
  # every driver's net must carry its parasitics: a name that the SPEF and
  # the netlist spell differently leaves its net without them, which makes
  # the timing look better than it is
  # (a driver with no load, such as a clock tree's dummy load cell, has no
  # wire and is not counted)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "$mode $corner parasitics" "report_parasitic_annotation not understood"
  }
  set unannotated 0
  set unloaded 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      stop "$mode $corner parasitics" "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
      if {$unannotated <= 5} {
        puts "  unannotated: $name"
      }
    } else {
      incr unloaded
    }
  }
  if {$unannotated + $unloaded != $listed} {
    stop "$mode $corner parasitics" "$listed unannotated drivers reported, [expr {$unannotated + $unloaded}] read"
  }
  report "$mode $corner parasitics" "$unannotated loaded drivers unannotated, $partial partly" [expr {$unannotated + $partial == 0}]
  set ::clock_tree_built 1
  set basis "extracted parasitics, propagated clocks"
} else {
  set basis "no parasitics, ideal clocks"
}

set ::SIGNOFF_MODE $mode
read_sdc $::env(FLAT_SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
puts "beryl_rcmc flat with rcmc_partition as [lmap instance $partitions {get_full_name $instance}], mode $mode, corner $corner, $basis"

# whole design
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  report "$mode $corner $check" "WNS [ns $worst] ns, TNS [ns $total] ns" [expr {$worst >= 0}]
}

# Paths across the partitions' boundary, into them and out of them. The five
# worst between registers are listed apart from those that begin or end at a
# top port, which would otherwise hide them.
set count 5
foreach {direction filter} {into input "out of" output} {
  set pins [get_pins -of_objects $partitions -filter "direction == $filter"]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    set registers {}
    set ports {}
    foreach end $ends {
      set from [get_property $end startpoint]
      set to [get_property $end endpoint]
      set row [list [get_property $end slack] [get_full_name $from] [get_full_name $to]]
      if {[$from is_top_level_port] || [$to is_top_level_port]} {
        lappend ports $row
      } else {
        lappend registers $row
      }
    }
    set registers [lsort -real -index 0 $registers]
    set ports [lsort -real -index 0 $ports]
    set worst [lsort -real [list {*}[lrange [lindex $registers 0] 0 0] {*}[lrange [lindex $ports 0] 0 0]]]
    if {![llength $worst]} {
      report "$mode $corner $check $direction partitions" "no path" 0
      continue
    }
    report "$mode $corner $check $direction partitions" "worst [format %.3f [lindex $worst 0]] ns" [expr {[lindex $worst 0] >= 0}]
    foreach row [concat [lrange $registers 0 [expr {$count - 1}]] [lrange $ports 0 [expr {$count - 1}]]] {
      lassign $row slack from to
      puts [format "  %8.3f  %s -> %s" $slack $from $to]
    }
  }
}

report "$mode $corner flat timing" "$failures failing" [expr {$failures == 0}]
exit [expr {$failures ? 1 : 0}]
