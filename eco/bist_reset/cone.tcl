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

proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [pin_name $iterm] [[$iterm getNet] getName]
    }
  }
  return $pins
}

# registers of the scope, and the ones whose input cones are copied
set scope $::env(CONE_SCOPE)
set registers {}
set chosen {}
foreach inst [$block getInsts] {
  if {![sequential $inst]} {
    continue
  }
  set name [$inst getName]
  foreach prefix $scope {
    if {[string match ${prefix}* $name]} {
      lappend registers $name
    }
  }
  foreach pattern $::env(CONE_REGISTERS) {
    if {[string match $pattern $name]} {
      lappend chosen $inst
    }
  }
}
# by name, since handles follow the session's memory
set chosen [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $chosen]
foreach pattern $::env(CONE_REGISTERS) {
  if {![llength [lsearch -all -glob [lmap inst $chosen {$inst getName}] $pattern]]} {
    error "no register of $::env(CONE_NETLIST) matches $pattern"
  }
}

# input cones of the data pins, up to registers, ports and tie cells; clock
# and asynchronous set and reset pins are left to the stage
set clock_pins {CLK GATE}
set async_pins {RESET_B SET_B}
set gates [dict create]
set leaves [dict create]
set internal [dict create]
set pending {}
foreach register $chosen {
  foreach iterm [$register getITerms] {
    set name [pin_name $iterm]
    if {[$iterm isInputSignal] && $name ni $clock_pins && $name ni $async_pins && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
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
  if {[sequential $inst] || [[$inst getMaster] isBlock]} {
    dict set leaves $name [list register [$inst getName] [pin_name $iterm]]
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_tie*" $master]} {
    dict set leaves $name [list tie $master [pin_name $iterm]]
    continue
  }
  dict set internal $name 1
  foreach other [$inst getITerms] {
    if {[$other getNet] ne "NULL" && [$other isInputSignal]} {
      lappend pending [$other getNet]
    }
  }
  dict set gates [$inst getName] [list $master [pin_nets $inst]]
}

# the registers' own clock and reset nets, and where they come from
proc source_of {net} {
  if {[llength [$net getBTerms]]} {
    return [list port [[lindex [$net getBTerms] 0] getName]]
  }
  set iterm [driver $net]
  if {$iterm eq ""} {
    return [list none]
  }
  return [list [expr {[sequential [$iterm getInst]] ? "register" : "cell"}] [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [pin_name $iterm]]
}

set file [open $::env(CONE_FILE) w]
foreach register $chosen {
  set controls {}
  foreach iterm [$register getITerms] {
    if {[pin_name $iterm] in [concat $clock_pins $async_pins] && [$iterm getNet] ne "NULL"} {
      lappend controls [pin_name $iterm] [[$iterm getNet] getName] [source_of [$iterm getNet]]
    }
  }
  puts $file [list register [$register getName] [[$register getMaster] getName] [pin_nets $register] $controls]
}
foreach name [lsort [dict keys $gates]] {
  puts $file [list gate $name {*}[dict get $gates $name]]
}
foreach name [lsort [dict keys $leaves]] {
  puts $file [list leaf $name {*}[dict get $leaves $name]]
}
puts $file [list scope [lsort $registers]]
close $file
utl::info FLW 1001 "[llength $chosen] registers, [dict size $gates] gates, [dict size $leaves] leaf nets, [llength $registers] registers in the scope"
