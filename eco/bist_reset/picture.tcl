read_db $::env(PICTURE_DESIGN)
set block [ord::get_db_block]

# the ECO's cells and routed nets, from the stage's list
set cells {}
set nets {}
set file [open $::env(PICTURE_CHANGES)]
while {[gets $file line] >= 0} {
  lassign $line kind name
  if {$kind eq "cell"} {
    lappend cells $name
  } else {
    lappend nets $name
  }
}
close $file

# the area around the new cells, kept in a file for the picture before the ECO
if {[file exists $::env(PICTURE_AREA_FILE)]} {
  set file [open $::env(PICTURE_AREA_FILE)]
  set area [read -nonewline $file]
  close $file
} else {
  set x0 ""
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x0 eq ""} {
    error "none of the ECO's cells is in $::env(PICTURE_DESIGN)"
  }
  set margin [ord::microns_to_dbu $::env(PICTURE_MARGIN)]
  set die [$block getDieArea]
  set area [list [ord::dbu_to_microns [expr {max([$die xMin], $x0 - $margin)}]] [ord::dbu_to_microns [expr {max([$die yMin], $y0 - $margin)}]] \
    [ord::dbu_to_microns [expr {min([$die xMax], $x1 + $margin)}]] [ord::dbu_to_microns [expr {min([$die yMax], $y1 + $margin)}]]]
  set file [open $::env(PICTURE_AREA_FILE) w]
  puts $file $area
  close $file
}

# cells and pins without fill; the ECO's cells and nets highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
foreach name $cells {
  if {[$block findInst $name] ne "NULL"} {
    gui::highlight_inst $name 0
  }
}
foreach name $nets {
  if {[$block findNet $name] ne "NULL"} {
    select -type Net -name $name -highlight 1
  }
}
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
