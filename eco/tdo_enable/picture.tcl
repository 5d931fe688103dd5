read_db $::env(PICTURE_DESIGN)
set block [ord::get_db_block]

# the corner around the reference port's pin, its buffer and its register
set bterm [$block findBTerm $::env(PICTURE_PORT)]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
set net [$bterm getNet]
for {set depth 0} {$depth < 2} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inst_box [$inst getBBox]
    set x0 [expr {min($x0, [$inst_box xMin])}]
    set y0 [expr {min($y0, [$inst_box yMin])}]
    set x1 [expr {max($x1, [$inst_box xMax])}]
    set y1 [expr {max($y1, [$inst_box yMax])}]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A D}} {
        set next [$input getNet]
      }
    }
  }
  if {$next eq ""} {
    break
  }
  set net $next
}
set margin [ord::microns_to_dbu $::env(PICTURE_MARGIN)]
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [expr {max([$die xMin], $x0 - $margin)}]] [ord::dbu_to_microns [expr {max([$die yMin], $y0 - $margin)}]] \
  [ord::dbu_to_microns [expr {min([$die xMax], $x1 + $margin)}]] [ord::dbu_to_microns [expr {min([$die yMax], $y1 + $margin)}]]]

# cells and pins without wiring and fill; the named cells and nets highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
foreach name $::env(PICTURE_CELLS) {
  if {[$block findInst $name] ne "NULL"} {
    gui::highlight_inst $name 0
  }
}
foreach name $::env(PICTURE_NETS) {
  if {[$block findNet $name] ne "NULL"} {
    select -type Net -name $name -highlight 1
  }
}
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
