source [file join [file dirname [info script]] .. lib.tcl]

set margin_x 10.08
set margin_y 7.56
set channel 20.16

# four partitions side by side along the south edge
set partition [[ord::get_db] findMaster rcmc_partition]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set core_width [expr {4 * $partition_width + 3 * $channel}]

# the strip above them holds the parameter SRAMs, their 20 um keep-out and
# forty rows under them, unless its cells need more at 70%. The rows are set
# by east-west routing, not by area: every strip wire runs on Metal3 and
# Metal5, and over the SRAMs on Metal5 alone. Global routes of the same
# placed netlist at four heights (runs/top_strip.rst) left these overflows:
#   18 rows, 283.5 um, 2.28:1   57,088
#   23 rows, 302.4 um, 2.25:1   12,524
#   30 rows, 328.9 um, 2.21:1      719
#   40 rows, 366.7 um, 2.16:1        5
#   52 rows, 412.0 um, 2.10:1        0
# STRIP_ROWS overrides the count for such trials
set sram_height 191.34
set sram_area [expr {[macro_area] - 4 * [master_area $partition]}]
set cell_area [expr {[expected_cell_area] * 1.12}]
set strip_rows [expr {[info exists ::env(STRIP_ROWS)] ? $::env(STRIP_ROWS) : 40}]
set strip [expr {max($sram_height + 20.0 + 3.78 + $strip_rows * 3.78, ($sram_area + $cell_area / 0.70) / $core_width)}]
set strip [expr {ceil($strip / 3.78) * 3.78}]

# the strip is fixed at RTL freeze with the partition's outline; a larger
# need from the cell area is reported, not followed
set fixed_strip 366.66
if {![info exists ::env(STRIP_ROWS)]} {
  if {abs($strip - $fixed_strip) > 0.01} {
    utl::warn FLW 905 [format "the strip would be %.2f um; it stays at %.2f um, fixed at RTL freeze" $strip $fixed_strip]
  }
  set strip $fixed_strip
}
set core_height [expr {$partition_height + $strip}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 903 [format "top outline %s, strip %.2f um, %.2f to 1" $::env(DIE_AREA) $strip [expr {$die_width / $die_height}]]
