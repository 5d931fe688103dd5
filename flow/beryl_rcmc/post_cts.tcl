source [file join [file dirname [info script]] .. lib.tcl]

# The tree builder balances core_clk to the partitions' insertion delay from
# their Liberty views, so the top's core registers see the clock about 4 ns
# after the pin, while axi_clk, a tree of its own, arrives within 1 ns.
# core_clk and axi_clk are related clocks, so that difference is skew on
# every path of the AXI crossing: the first top tree took 1,275 hold buffers
# there. A chain of buffers between the axi_aclk pin and its tree brings the
# AXI registers' mean arrival to the core registers' at the slow corner; the
# chain is built of the tree's own kind of cell, so it scales with the tree
# at the other corners.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
estimate_parasitics -placement

proc mean_latency {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    error "no slow-corner latency measured for $clock"
  }
  return [expr {[dict get $means slow] * 1e9}]
}

# the hook is sourced inside a procedure, so what the procedure below shares
# lives in the global namespace
set ::axi_chain 0

proc add_chain_buffer {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set port [$block findBTerm axi_aclk]
  set chain $::axi_chain
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block $master "axi_clock_delay_$chain"]
  set inner [odb::dbNet_create $block "axi_clock_delay_net_$chain"]
  $inner setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $inner
  set box [$port getBBox]
  lassign [core_box] west south east north
  $buffer setLocation [$box xMin] [dbu [expr {$north - 3.78 * (1 + $chain % 4)}]]
  $buffer setPlacementStatus PLACED
  incr ::axi_chain
}

# The partitions' flops see the clock at their pin's arrival plus the
# insertion delay that their timing view gives, midway between its
# min_clock_tree_path and max_clock_tree_path. The tree builder put the top's
# registers about 1.1 ns after them in sign-off's extraction (run csa: pins
# at 1.73 ns, 1.43 to 1.70 ns inside, registers at 4.39 to 4.51 ns), which
# left the strip registers that take the partitions' outputs 0.215 ns short
# of hold. A chain of buffers in front of each partition's clock pin brings
# its flops to the top registers' mean arrival at the slow corner.
proc partition_insertion_delay {} {
  set file ""
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *rcmc_partition_slow.lib $lib]} {
      set file $lib
    }
  }
  if {$file eq ""} {
    error "no slow timing view of rcmc_partition in SLOW_LIB_FILES"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $type]
    if {![regexp $pattern $text -> value]} {
      error "no $type rise value in $file"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2}]
}

proc pin_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrival core_clk slow]} {
    error "no slow-corner clock arrival at $pin"
  }
  return [expr {[dict get $arrival core_clk slow] * 1e9}]
}

set ::partition_chain 0
proc add_partition_clock_buffer {partition} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set pin [$partition findITerm clk]
  set net [$pin getNet]
  set count $::partition_chain
  set buffer [odb::dbInst_create $block $master "partition_clock_delay_$count"]
  set inner [odb::dbNet_create $block "partition_clock_delay_net_$count"]
  $inner setSigType CLOCK
  $pin disconnect
  $pin connect $inner
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  # in the first row beyond the partition's edge at its clock pin
  set box [$pin getBBox]
  set outline [$partition getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$outline yMax] + [dbu 3.78]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::partition_chain
}

set partition_delay [partition_insertion_delay]
set core [mean_latency core_clk]
set step 0.11
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach partition [instances_of rcmc_partition] {
    set name [$partition getName]
    set flops [expr {[pin_arrival $name/clk] + $partition_delay}]
    set gap [expr {$core - $flops}]
    utl::info FLW 935 [format "%s: flops at %.3f ns (pin %.3f + %.3f inside), top registers at %.3f ns" \
      $name $flops [expr {$flops - $partition_delay}] $partition_delay $core]
    set count [expr {int(floor($gap / $step + 0.5))}]
    if {$round == 0 && $count > 1} {
      set count 1
    }
    for {set i 0} {$i < $count} {incr i} {
      add_partition_clock_buffer $partition
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set core [mean_latency core_clk]
}
utl::info FLW 936 [format "%d buffers in front of the partitions' clock pins" $::partition_chain]
foreach partition [instances_of rcmc_partition] {
  set name [$partition getName]
  set flops [expr {[pin_arrival $name/clk] + $partition_delay}]
  utl::info FLW 937 [format "%s: flops at %.3f ns against the top registers' %.3f ns at the slow corner" $name $flops $core]
  if {$flops < $core - 0.2 || $flops > $core + 0.2} {
    utl::warn FLW 938 [format "%s: flops %.3f ns from the top registers' mean" $name [expr {$flops - $core}]]
  }
}

set core [mean_latency core_clk]
set axi [mean_latency axi_clk]
utl::info FLW 930 [format "mean register clock arrival, slow corner: core_clk %.3f ns, axi_clk %.3f ns" $core $axi]
set step 0.0
for {set round 0} {$round < 6} {incr round} {
  set gap [expr {$core - $axi}]
  if {$gap < 0.5 * max($step, 0.05)} {
    break
  }
  if {$step == 0.0} {
    set count 1
  } else {
    set count [expr {max(1, int(round($gap / $step)))}]
  }
  set before $axi
  set added 0
  for {set i 0} {$i < $count} {incr i} {
    add_chain_buffer
    incr added
  }
  detailed_placement
  estimate_parasitics -placement
  set axi [mean_latency axi_clk]
  set step [expr {($axi - $before) / $added}]
  utl::info FLW 931 [format "%d buffers on axi_aclk: axi_clk %.3f ns, %.3f ns a buffer" $::axi_chain $axi $step]
  if {$step <= 0.0} {
    error "buffers on axi_aclk did not delay its registers"
  }
}
utl::info FLW 932 [format "axi_aclk chain of %d buffers: core_clk %.3f ns, axi_clk %.3f ns at the slow corner" $::axi_chain $core $axi]

# late port registers change leaves with registers near the mean
estimate_parasitics -placement
balance_port_registers core_clk 0.3

source [file join [file dirname [info script]] .. post_cts.tcl]
