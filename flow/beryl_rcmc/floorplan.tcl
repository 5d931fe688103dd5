source [file join [file dirname [info script]] .. lib.tcl]

set margin_x 10.08
set margin_y 7.56
set channel 20.16

# four partitions side by side along the south edge
set partition [[ord::get_db] findMaster rcmc_partition]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set core_width [expr {4 * $partition_width + 3 * $channel}]

# the strip above them is the thinnest that holds the parameter SRAMs, their
# 20 um keep-out and eighteen rows under it for the strip banks of partitions 0
# and 1 and the distributor, unless its cells need more at 70%
set sram_height 191.34
set sram_area [expr {[macro_area] - 4 * [master_area $partition]}]
set cell_area [expr {[expected_cell_area] * 1.12}]
set strip_rows [expr {[info exists ::env(STRIP_ROWS)] ? $::env(STRIP_ROWS) : 18}]
set strip [expr {max($sram_height + 20.0 + 3.78 + $strip_rows * 3.78, ($sram_area + $cell_area / 0.70) / $core_width)}]
set strip [expr {ceil($strip / 3.78) * 3.78}]
set core_height [expr {$partition_height + $strip}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 903 [format "top outline %s, strip %.2f um, %.2f to 1" $::env(DIE_AREA) $strip [expr {$die_width / $die_height}]]
