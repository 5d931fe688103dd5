source $::env(FLOW_SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(CONE_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

# the register behind the new port, with any gates between them
set port [$block findBTerm $::env(CONE_PORT)]
if {$port eq "NULL"} {
  error "port $::env(CONE_PORT) not in $::env(CONE_NETLIST)"
}
set net [$port getNet]
set output_path {}
while 1 {
  set iterm [driver $net]
  if {$iterm eq ""} {
    error "nothing drives [$net getName]"
  }
  set inst [$iterm getInst]
  if {[sequential $inst]} {
    break
  }
  lappend output_path [list [$inst getName] [[$inst getMaster] getName]]
  set inputs [lsearch -all -inline -not [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : ""}}] ""]
  if {[llength $inputs] != 1} {
    error "[$inst getName] between the register and $::env(CONE_PORT) has [llength $inputs] inputs"
  }
  set net [[lindex $inputs 0] getNet]
}
set register $inst
set register_output [pin_name $iterm]

# input cone of the register's data pins, up to registers, ports and ties;
# the clock and the asynchronous set and reset are the database's own
set clock_pins {CLK GATE}
set async_pins {RESET_B SET_B}
set gates [dict create]
set leaves [dict create]
set internal [dict create]
set pending {}
foreach iterm [$register getITerms] {
  set name [pin_name $iterm]
  if {[$iterm isInputSignal] && $name ni $clock_pins && $name ni $async_pins && [$iterm getNet] ne "NULL"} {
    lappend pending [$iterm getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set name [$net getName]
  if {[dict exists $internal $name] || [dict exists $leaves $name]} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    dict set leaves $name [list port [[lindex [$net getBTerms] 0] getName]]
    continue
  }
  set iterm [driver $net]
  if {$iterm eq ""} {
    error "nothing drives $name in the cone"
  }
  set inst [$iterm getInst]
  if {[sequential $inst]} {
    dict set leaves $name [list register [$inst getName] [pin_name $iterm]]
    continue
  }
  dict set internal $name 1
  set pins {}
  foreach other [$inst getITerms] {
    if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [pin_name $other] [[$other getNet] getName]
    if {[$other isInputSignal]} {
      lappend pending [$other getNet]
    }
  }
  dict set gates [$inst getName] [list [[$inst getMaster] getName] $pins]
}

set register_pins {}
foreach iterm [$register getITerms] {
  set name [pin_name $iterm]
  if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && $name ni $clock_pins && $name ni $async_pins} {
    lappend register_pins $name [[$iterm getNet] getName]
  }
}

set file [open $::env(CONE_FILE) w]
puts $file [list register [$register getName] [[$register getMaster] getName] $register_output $register_pins]
puts $file [list output_path $output_path]
foreach name [lsort [dict keys $gates]] {
  puts $file [list gate $name {*}[dict get $gates $name]]
}
foreach name [lsort [dict keys $leaves]] {
  puts $file [list leaf $name {*}[dict get $leaves $name]]
}
close $file
utl::info FLW 1001 "[$register getName]: [dict size $gates] gates, [dict size $leaves] leaf nets"
