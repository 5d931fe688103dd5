source [file join [file dirname [info script]] .. lib.tcl]

# outline targets; the partition stands at 1.45 to 1 rather than 1.5, which
# keeps the top, four partitions wide under its strip, at 2.3 to 1
set utilization 0.56
set aspect_ratio 1.45
set margin_x 4.8
set margin_y 3.78

# placement repair adds buffers and upsizes cells, so the synthesized area is
# grown by 12% to land near the target once placed
set cell_area [expr {[expected_cell_area] * 1.12}]
set core_area [expr {[macro_area] + $cell_area / $utilization}]

# die width w from (w - 2 mx) (r w - 2 my) = core area
set a $aspect_ratio
set b [expr {-(2 * $margin_y + 2 * $aspect_ratio * $margin_x)}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set core_width [expr {ceil(($die_width - 2 * $margin_x) / 0.48) * 0.48}]
set core_height [expr {ceil(($aspect_ratio * $die_width - 2 * $margin_y) / 3.78) * 3.78}]

# the west column holds a bank and the sine/cosine SRAM, turned, with a channel between
set column_height [expr {784.48 + 416.64 + 20.0}]
if {$core_height < $column_height} {
  utl::warn FLW 901 "core height [format %.2f $core_height] um is below the west column's [format %.2f $column_height] um, raised"
  set core_height [expr {ceil($column_height / 3.78) * 3.78}]
}

# The outline is fixed at RTL freeze from run base's placed cell area (56.7%
# utilization, 1.451:1); the computation above now only warns when the
# synthesized area would ask for another outline
set fixed_core_width 852.48
set fixed_core_height 1243.62
if {abs($core_width - $fixed_core_width) > 0.01 || abs($core_height - $fixed_core_height) > 0.01} {
  utl::warn FLW 904 [format "the cell area asks for a core of %.2f x %.2f um; the outline stays at %.2f x %.2f um, fixed at RTL freeze" \
    $core_width $core_height $fixed_core_width $fixed_core_height]
}
set core_width $fixed_core_width
set core_height $fixed_core_height

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 902 "partition outline $::env(DIE_AREA) from [format %.0f $cell_area] um2 of cells"
